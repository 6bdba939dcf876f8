"""Pin map of the block by edge"""

# Run as: openroad -python -exit flow/pin_map.py --odb FINAL.odb

import argparse
import re
import sys

import odb


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"FAIL: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Group the bits of each bus
    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            sys.exit(f"FAIL: port {bterm.getName()} has no pin shape")
        box = boxes[0]
        name = re.sub(r"\[\d+\]$", "", bterm.getName())
        edge = edge_of(box, die)
        along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
        groups.setdefault((name, edge, box.getTechLayer().getName()), []).append(
            (bterm.getName(), along / dbu, bterm.getIoType()))

    # Print one row a bus, by edge and position
    rows = []
    for (name, edge, layer), bits in groups.items():
        positions = [along for _, along, _ in bits]
        width = f"[{len(bits) - 1}:0]" if len(bits) > 1 else ""
        rows.append((edge, min(positions), f"``{name}{width}``", bits[0][2].lower(), layer,
                     f"{min(positions):.1f} to {max(positions):.1f}" if len(bits) > 1 else f"{positions[0]:.1f}"))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    header = ("edge", "port", "direction", "layer", "position (um)")
    table = [header] + [(row[0], row[2], row[3], row[4], row[5]) for row in rows]
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
