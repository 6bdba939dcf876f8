"""Floorplan and scan targets of the placed design"""

# Run as: openroad -python -exit flow/check_floorplan.py --floorplan FP.odb
#         --placed PLACED.odb --config flow/config.mk

import argparse
import math
import re
import sys

import odb

# Targets of the specification
UTILIZATION_PCT = 45.0
ASPECT = 1.6
MACRO_GAP_UM = 60.0
MACRO_CHANNEL_UM = 120.0
SIGNAL_LAYERS = ("met1", "met4")
SUPPLY_LAYERS = {"met4", "met5"}
SCAN_CHAINS = 8
MACRO_COUNT = 8

# Tolerances and routing offsets of the flow
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_TOLERANCE = 0.01
GCELL_UM = 6.9
GCELL_OFFSET_UM = 0.8
GCELL_TOLERANCE_UM = 0.3
CORNER_UM = 100.0

# Buffers and inverters that a chain may pass through
PASS_THROUGH = r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+|inv|clkinv)_\d+$"

COLUMNS = [
    ("u_snapshot_ram", "u_quality_ram"),
    ("u_ring_ram_0", "u_ring_ram_1"),
    ("u_ring_ram_2", "u_ring_ram_3"),
    ("u_ring_ram_4", "u_ring_ram_5"),
]

PIN_SIDES = [
    (r"core_clk|core_rst_n", "southwest"),
    (r"smp_.*", "west"),
    (r"dec_.*", "east"),
    (r"apb_.*|pclk|presetn|scan_.*|test_mode", "south"),
]

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise RuntimeError(f"{path} holds no design")
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def core_box(block):
    return box_um(block, block.getCoreArea())


def area_um2(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def gcell_error(y):
    error = math.fmod(y - GCELL_OFFSET_UM, GCELL_UM)
    if error < 0:
        error += GCELL_UM
    if error > GCELL_UM / 2:
        error -= GCELL_UM
    return error


def find_macro(macros, name):
    pattern = re.compile(rf"(^|[./]){name}([./]|$)")
    found = [inst for inst in macros if pattern.search(inst.getName())]
    return found[0] if len(found) == 1 else None


def check_settings(settings):
    print("Settings", flush=True)
    for name in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "MACRO_GAP", "MACRO_CHANNEL",
                 "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(f"setting {name}", name in settings, settings.get(name, "missing"))
    if failures:
        return
    check("setting utilization", float(settings["CORE_UTILIZATION"]) == UTILIZATION_PCT,
          f"{settings['CORE_UTILIZATION']}%, target {UTILIZATION_PCT:g}%")
    aspect = 1.0 / float(settings["CORE_ASPECT_RATIO"])
    check("setting aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"{aspect:.3f}:1, target {ASPECT}:1")
    check("setting macro gap", float(settings["MACRO_GAP"]) >= MACRO_GAP_UM,
          f"{settings['MACRO_GAP']} um, at least {MACRO_GAP_UM:g}")
    check("setting macro channel", float(settings["MACRO_CHANNEL"]) >= MACRO_CHANNEL_UM,
          f"{settings['MACRO_CHANNEL']} um, at least {MACRO_CHANNEL_UM:g}")
    layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    check("setting routing layers", layers == SIGNAL_LAYERS,
          f"{layers[0]} to {layers[1]}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")


def check_start(block):
    print("Floorplan", flush=True)
    lx, ly, ux, uy = core_box(block)
    width, height = ux - lx, uy - ly
    used = sum(area_um2(block, inst) for inst in block.getInsts())
    utilization = 100.0 * used / (width * height)
    check("start utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% of a {width:.2f} x {height:.2f} um core, target {UTILIZATION_PCT:g}%")
    check("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"{width / height:.3f}:1 wide, target {ASPECT}:1")


def check_macros(block):
    print("Macros", flush=True)
    dbu = block.getDbUnitsPerMicron()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    lx, ly, ux, uy = core_box(block)
    row_height = microns(block, block.getRows()[0].getSite().getHeight())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check("macro count", len(macros) == MACRO_COUNT, f"{len(macros)}, target {MACRO_COUNT}")

    placed = []
    for column, names in enumerate(COLUMNS):
        for row, name in enumerate(names):
            inst = find_macro(macros, name)
            check(f"{name} found", inst is not None, "one instance" if inst else "not exactly one match")
            if inst is None:
                return
            placed.append((column, row, name, inst))

    previous_east = lx
    top_south = None
    lower_north = None
    for column, names in enumerate(COLUMNS):
        top = next(inst for c, r, n, inst in placed if c == column and r == 0)
        lower = next(inst for c, r, n, inst in placed if c == column and r == 1)
        top_box = box_um(block, top.getBBox())
        lower_box = box_um(block, lower.getBBox())
        check(f"column {column} aligned", abs(top_box[0] - lower_box[0]) < 0.01,
              f"{names[0]} x {top_box[0]:.3f}, {names[1]} x {lower_box[0]:.3f}")
        check(f"column {column} west gap", top_box[0] - previous_east >= MACRO_GAP_UM - 1e-6,
              f"{top_box[0] - previous_east:.2f} um, at least {MACRO_GAP_UM:g}")
        previous_east = max(top_box[2], lower_box[2])
        check(f"{names[0]} orientation", top.getOrient() == "R0", f"{top.getOrient()}, target R0")
        check(f"{names[1]} orientation", lower.getOrient() == "MX", f"{lower.getOrient()}, target MX")
        gap = uy - top_box[3]
        check(f"{names[0]} flush north", 0 <= gap < row_height,
              f"top edge {top_box[3]:.3f}, {gap:.2f} um under the core edge, less than a row")
        check(f"{names[1]} below {names[0]}", lower_box[3] < top_box[1],
              f"{lower_box[3]:.3f} under {top_box[1]:.3f}")
        top_south = top_box[1] if top_south is None else min(top_south, top_box[1])
        lower_north = lower_box[3] if lower_north is None else max(lower_north, lower_box[3])
    check("east edge", previous_east <= ux, f"last column ends at {previous_east:.2f}, core {ux:.2f}")
    channel = top_south - lower_north
    check("channel", channel >= MACRO_CHANNEL_UM - 1e-6,
          f"{channel:.2f} um between the rows, at least {MACRO_CHANNEL_UM:g}")

    for column, row, name, inst in placed:
        x, y = inst.getLocation()
        box = box_um(block, inst.getBBox())
        on_grid = x % grid == 0 and y % grid == 0
        check(f"{name} placement", inst.isFixed() and on_grid and box[0] >= lx and box[1] >= ly,
              f"{inst.getPlacementStatus()} at ({x / dbu:.3f}, {y / dbu:.3f}), "
              f"{'on' if on_grid else 'off'} the {grid / dbu:g} um grid")
        error = gcell_error(box[3])
        check(f"{name} routing offset", abs(error) <= GCELL_TOLERANCE_UM,
              f"top edge {box[3]:.3f} is {error:+.3f} um from {GCELL_OFFSET_UM} above the "
              f"{GCELL_UM} um grid")
        supplies = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                supplies[iterm.getMTerm().getName()] = net.getName() if net else None
        connected = all(net for net in supplies.values()) and len(supplies) >= 2
        check(f"{name} supplies", connected,
              ", ".join(f"{pin} on {net}" for pin, net in sorted(supplies.items())))


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    boxes = [box_um(block, bpin.getBBox()) for bpin in bterm.getBPins()]
    if not boxes:
        return None, None
    x0, y0, x1, y1 = boxes[0]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), (x, y)


def check_pins(block):
    print("Pins", flush=True)
    die = box_um(block, block.getDieArea())
    counts = {}
    misplaced = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        target = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        side, where = pin_side(block, bterm)
        if target is None or side is None:
            check(f"pin {name}", False, "no side given" if target is None else "not placed")
            misplaced += 1
            continue
        if target == "southwest":
            passed = (side == "west" and where[1] - die[1] <= CORNER_UM) or \
                     (side == "south" and where[0] - die[0] <= CORNER_UM)
        else:
            passed = side == target
        layers = {bpin.getBoxes()[0].getTechLayer().getName() for bpin in bterm.getBPins()}
        passed = passed and all(int(layer[3:]) <= int(SIGNAL_LAYERS[1][3:]) for layer in layers)
        if not passed:
            misplaced += 1
            check(f"pin {name}", False,
                  f"on the {side} edge at ({where[0]:.2f}, {where[1]:.2f}) on "
                  f"{', '.join(sorted(layers))}, target {target}")
        counts[target] = counts.get(target, 0) + 1
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    check("pin sides", misplaced == 0, f"{summary}, {misplaced} misplaced")


def check_supply(block):
    print("Power grid", flush=True)
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            check(f"{net_name} grid", False, "net not found")
            continue
        straps = set()
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                length = max(wire_box.getDX(), wire_box.getDY()) / block.getDbUnitsPerMicron()
                if not wire_box.isVia() and length > 20:
                    straps.add(wire_box.getTechLayer().getName())
        passed = SUPPLY_LAYERS <= straps <= SUPPLY_LAYERS | {"met1"}
        check(f"{net_name} straps", passed,
              f"on {', '.join(sorted(straps)) or 'no layer'}, met1 rails and met4 and met5 straps")
        pins = {bpin.getBoxes()[0].getTechLayer().getName()
                for bterm in net.getBTerms() for bpin in bterm.getBPins()}
        check(f"{net_name} pins", pins == {"met5"}, f"on {', '.join(sorted(pins)) or 'no layer'}")
    above = [net.getName() for net in block.getNets()
             if not net.isSpecial() and net.getWire() is not None
             and any(int(layer[3:]) > int(SIGNAL_LAYERS[1][3:]) for layer in wire_layers(net))]
    check("signal layers", not above, f"{len(above)} signal nets above {SIGNAL_LAYERS[1]}")


def wire_layers(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layers = set()
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName().startswith("met"):
            layers.add(layer.getName())
    return layers


def through_cells(net):
    """Scan data inputs and ports reached from a net through buffers and lockup latches."""
    scan_inputs, ports, seen, nets = [], [], set(), [net]
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD":
                scan_inputs.append(inst)
            elif re.search(PASS_THROUGH, master) and pin == "A":
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            elif re.search(r"__dlxtn_\d+$", master) and pin == "D":
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return scan_inputs, ports


def trace_chain(block, port):
    bterm = block.findBTerm(port)
    net = bterm.getNet() if bterm else None
    flops, visited = 0, set()
    while net is not None:
        scan_inputs, ports = through_cells(net)
        if ports and not scan_inputs:
            return flops, next((port for port in ports if port.startswith("scan_out")), ports[0])
        if len(scan_inputs) != 1:
            return flops, f"{len(scan_inputs)} scan inputs after {flops} flops"
        flop = scan_inputs[0]
        if flop.getName() in visited:
            return flops, f"a loop at {flop.getName()}"
        visited.add(flop.getName())
        flops += 1
        net = flop.findITerm("Q").getNet() if flop.findITerm("Q") else None
    return flops, f"an open end after {flops} flops"


def check_scan(block):
    print("Scan", flush=True)
    ends = set()
    chains = 0
    chained = 0
    for index in range(SCAN_CHAINS):
        flops, end = trace_chain(block, f"scan_in[{index}]")
        passed = flops > 0 and re.fullmatch(r"scan_out\[\d+\]", end) is not None and end not in ends
        check(f"chain {index}", passed, f"scan_in[{index}] through {flops} flops to {end}")
        if passed:
            ends.add(end)
            chains += 1
            chained += flops
    check("scan chains", chains == SCAN_CHAINS, f"{chains} stitched, target {SCAN_CHAINS}")
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and re.search(r"__s?e?df", inst.getMaster().getName())]
    scan_flops = sum(1 for inst in flops if inst.findITerm("SCD") is not None)
    check("full scan", chained == scan_flops == len(flops),
          f"{chained} flops on chains, {scan_flops} scan flops, {len(flops)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database after floorplan sizing")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="flow settings")
    args = parser.parse_args()

    try:
        print(f"check_floorplan: {args.config}", flush=True)
        check_settings(read_config(args.config))
        print(f"check_floorplan: {args.floorplan}", flush=True)
        _, start = read_block(args.floorplan)
        check_start(start)
        print(f"check_floorplan: {args.placed}", flush=True)
        _, placed = read_block(args.placed)
        check_macros(placed)
        check_pins(placed)
        check_supply(placed)
        check_scan(placed)
    except Exception as error:
        check("check ran", False, f"{type(error).__name__}: {error}")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
