"""Placement by unit, with density and routing demand per area"""

# Run as: openroad -python -exit flow/unit_picture.py --floorplan 2_1_floorplan.odb
#         --odb PLACED_OR_ROUTED.odb --out PNG [--table RST]

import argparse
import re
import struct
import sys
import zlib

import odb

LAYERS = ("met1", "met2", "met3", "met4")
WIDTH_PX = 1600

UNITS = [
    ("input", r"^u_input[./]", (230, 120, 40)),
    ("apb", r"^u_(apb|registers)[./]", (120, 60, 20)),
    ("correlator_0", r"^u_correlator_0[./]", (40, 90, 200)),
    ("correlator_1", r"^u_correlator_1[./]", (90, 140, 230)),
    ("correlator_2", r"^u_correlator_2[./]", (20, 60, 150)),
    ("correlator_3", r"^u_correlator_3[./]", (120, 170, 240)),
    ("lanes_0", r"^u_trellis[./]g_lanes_\d+\.g_symbol\\?\[0\\?\]", (40, 160, 60)),
    ("lanes_1", r"^u_trellis[./]g_lanes_\d+\.g_symbol\\?\[1\\?\]", (110, 200, 100)),
    ("lanes_2", r"^u_trellis[./]g_lanes_\d+\.g_symbol\\?\[2\\?\]", (20, 120, 40)),
    ("lanes_3", r"^u_trellis[./]g_lanes_\d+\.g_symbol\\?\[3\\?\]", (160, 220, 140)),
    ("acs", r"^u_trellis[./]", (210, 40, 40)),
    ("output", r"^u_output[./]", (160, 60, 180)),
    ("channel", r"^u_(survivor|history)[./]", (200, 170, 30)),
]
OTHER = (150, 150, 150)
MACRO = (60, 70, 110)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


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


def unit_of(name, patterns):
    for unit, pattern, _ in patterns:
        if pattern.search(name):
            return unit
    return None


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"FAIL: cannot read {path}")
    return db, db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database that still holds the regions")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    # Read the unit areas
    _, floorplan = read_block(args.floorplan)
    areas = {}
    for region in floorplan.getRegions():
        name = region.getName()
        boxes = region.getBoundaries()
        if not name.startswith("south_") or len(boxes) != 1:
            continue
        box = boxes[0]
        areas[name[len("south_"):]] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if not areas:
        sys.exit(f"FAIL: {args.floorplan} holds no south band region")
    print(f"unit_picture: {len(areas)} areas from {args.floorplan}", flush=True)

    # Sort the cells by unit
    db, block = read_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = WIDTH_PX / (die.xMax() - die.xMin())
    height_px = int((die.yMax() - die.yMin()) * scale) + 1
    patterns = [(unit, re.compile(pattern), rgb) for unit, pattern, rgb in UNITS]
    colours = {unit: rgb for unit, _, rgb in UNITS}
    pixels = [[BACKGROUND] * WIDTH_PX for _ in range(height_px)]
    cell_area = {unit: 0 for unit in areas}
    own_cells = {unit: 0 for unit in areas}
    placed = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster()
        if master.isBlock():
            rgb = MACRO
        elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
            continue
        else:
            unit = unit_of(inst.getName(), patterns)
            rgb = colours.get(unit, OTHER)
            placed += 1
            x_mid = (box.xMin() + box.xMax()) / 2
            y_mid = (box.yMin() + box.yMax()) / 2
            for area, (lx, ly, ux, uy) in areas.items():
                if lx <= x_mid < ux and ly <= y_mid < uy:
                    cell_area[area] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
                    own_cells[area] += unit == area
                    break
        for row in range(int(box.yMin() * scale), int(box.yMax() * scale) + 1):
            line = pixels[height_px - 1 - min(row, height_px - 1)]
            for column in range(int(box.xMin() * scale), min(int(box.xMax() * scale) + 1, WIDTH_PX)):
                line[column] = rgb
    print(f"unit_picture: {placed} cells drawn", flush=True)

    # Outline the areas
    for lx, ly, ux, uy in areas.values():
        x0, x1 = int(lx * scale), min(int(ux * scale), WIDTH_PX - 1)
        y0, y1 = int(ly * scale), min(int(uy * scale), height_px - 1)
        for column in range(x0, x1 + 1):
            pixels[height_px - 1 - y0][column] = OUTLINE
            pixels[height_px - 1 - y1][column] = OUTLINE
        for row in range(y0, y1 + 1):
            pixels[height_px - 1 - row][x0] = OUTLINE
            pixels[height_px - 1 - row][x1] = OUTLINE
    write_png(args.out, WIDTH_PX, height_px, [[value for rgb in line for value in rgb] for line in pixels])
    print(f"unit_picture: wrote {args.out}", flush=True)

    # Sum routing demand over the gcells of each area
    grid = block.getGCellGrid()
    demand = {}
    if grid is not None:
        tech = db.getTech()
        layers = [tech.findLayer(name) for name in LAYERS]
        xs = list(grid.getGridX())
        ys = list(grid.getGridY())
        for area, (lx, ly, ux, uy) in areas.items():
            usage = [0] * len(LAYERS)
            capacity = [0] * len(LAYERS)
            over = 0
            for row, y in enumerate(ys):
                if not ly <= y < uy:
                    continue
                for column, x in enumerate(xs):
                    if not lx <= x < ux:
                        continue
                    for index, layer in enumerate(layers):
                        used = grid.getUsage(layer, column, row)
                        limit = grid.getCapacity(layer, column, row)
                        usage[index] += used
                        capacity[index] += limit
                        over += used > limit
            demand[area] = (usage, capacity, over)
        if all(sum(usage) == 0 for usage, _, _ in demand.values()):
            sys.exit(f"FAIL: {args.odb} has a routing grid without usage")

    # Tabulate
    header = ["area", "box (um)", "own cells", "cell density"]
    if demand:
        header += [f"{name} demand" for name in LAYERS] + ["gcells over"]
    lines = []
    for area, (lx, ly, ux, uy) in sorted(areas.items(), key=lambda item: (item[1][0], -item[1][1])):
        size = (ux - lx) * (uy - ly)
        cells = [area, f"{lx / dbu:.0f} {ly / dbu:.0f} {ux / dbu:.0f} {uy / dbu:.0f}",
                 str(own_cells[area]), f"{100.0 * cell_area[area] / size:.0f}%"]
        if demand:
            usage, capacity, over = demand[area]
            cells += [f"{100.0 * used / limit:.0f}%" if limit else "-" for used, limit in zip(usage, capacity)]
            cells.append(str(over))
        lines.append(cells)
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)), rule]
    table += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in lines]
    table.append(rule)
    text = "\n".join(table) + "\n"
    print(text, flush=True)
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
