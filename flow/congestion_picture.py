"""Global-route congestion picture"""

# Run as: openroad -python -exit flow/congestion_picture.py --odb 5_1_grt.odb
#         --report congestion.rpt --out PNG

import argparse
import re
import struct
import sys
import zlib

import odb

LAYERS = ("met1", "met2", "met3", "met4")
PIXELS_PER_GCELL = 3

# Colour steps of usage over capacity summed over the layers, the last for
# a gcell where any layer overflows
STEPS = [
    (0.25, (235, 240, 250)),
    (0.50, (150, 200, 150)),
    (0.70, (240, 220, 90)),
    (0.85, (240, 150, 60)),
    (1.00, (215, 50, 40)),
    (float("inf"), (150, 0, 150)),
]
MACRO = (60, 70, 110)


def colour(ratio):
    for limit, rgb in STEPS:
        if ratio <= limit:
            return rgb
    return STEPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_report(path, block, xs, ys, worst, overflow):
    """Mark the overflowing gcells of the router's congestion report."""
    dbu = block.getDbUnitsPerMicron()
    pattern = re.compile(r"capacity:(\d+) usage:(\d+) overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)")
    found = 0
    with open(path) as report:
        for match in pattern.finditer(report.read()):
            capacity, usage, extra = (int(value) for value in match.groups()[:3])
            x = float(match.group(4)) * dbu
            y = float(match.group(5)) * dbu
            column = max(0, sum(1 for edge in xs if edge <= x) - 1)
            row = max(0, sum(1 for edge in ys if edge <= y) - 1)
            ratio = usage / capacity if capacity else float("inf")
            worst[row][column] = max(worst[row][column], ratio)
            overflow["all"] = overflow.get("all", 0) + extra
            found += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", help="global-route congestion report, for a grid without usage")
    parser.add_argument("--pitch", type=float, default=6.9, help="gcell pitch (um) when the database has no grid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routing grid
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None and not args.report:
        print(f"congestion_picture: {args.odb} has no global-route grid", flush=True)
        return 1
    if grid is None:
        # A failed route writes no database: draw the report on a grid of
        # the router's pitch over the die
        die = block.getDieArea()
        pitch = round(args.pitch * block.getDbUnitsPerMicron())
        xs = list(range(die.xMin(), die.xMax(), pitch))
        ys = list(range(die.yMin(), die.yMax(), pitch))
    else:
        xs = list(grid.getGridX())
        ys = list(grid.getGridY())
    tech = db.getTech()
    layers = [tech.findLayer(name) for name in LAYERS]
    print(f"congestion_picture: {len(xs)} x {len(ys)} gcells, layers {', '.join(LAYERS)}", flush=True)

    # Sum usage and capacity over the layers of each gcell, and mark overflow
    worst = [[0.0] * len(xs) for _ in ys]
    overflow = {name: 0 for name in LAYERS}
    counted = 0
    for row in range(len(ys) if grid is not None else 0):
        for column in range(len(xs)):
            total_capacity = 0
            total_usage = 0
            over = False
            for name, layer in zip(LAYERS, layers):
                capacity = grid.getCapacity(layer, column, row)
                usage = grid.getUsage(layer, column, row)
                total_capacity += capacity
                total_usage += usage
                if usage > capacity:
                    overflow[name] += usage - capacity
                    over = True
            if total_capacity == 0 and total_usage == 0:
                continue
            counted += 1
            ratio = total_usage / total_capacity if total_capacity else float("inf")
            worst[row][column] = float("inf") if over else min(ratio, 1.0)
    if counted == 0:
        if not args.report:
            print("congestion_picture: the grid holds no usage and no report is given", flush=True)
            return 1
        counted = read_report(args.report, block, xs, ys, worst, overflow)
        print(f"congestion_picture: {counted} overflowing gcells from {args.report}", flush=True)

    # Mark the macros
    macro_cells = set()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for row, y in enumerate(ys):
            for column, x in enumerate(xs):
                if box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax():
                    macro_cells.add((row, column))

    # Draw north up
    width = len(xs) * PIXELS_PER_GCELL
    height = len(ys) * PIXELS_PER_GCELL
    rows = []
    for row in reversed(range(len(ys))):
        line = []
        for column in range(len(xs)):
            ratio = worst[row][column]
            rgb = colour(ratio)
            if (row, column) in macro_cells and ratio <= 1.0:
                rgb = MACRO
            line.extend(rgb * PIXELS_PER_GCELL)
        rows.extend([line] * PIXELS_PER_GCELL)
    write_png(args.out, width, height, rows)

    full = sum(1 for line in worst for ratio in line if ratio > 1.0)
    print("congestion_picture: overflow by layer " +
          ", ".join(f"{name} {value}" for name, value in overflow.items()) +
          f", {full} gcells over capacity", flush=True)
    print(f"congestion_picture: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
