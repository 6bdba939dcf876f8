# Hand-off view checks

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

TOOL_SECONDS = 1800
END_MARK = "VIEWCHECK END"
EDGES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}


class Failure(Exception):
    pass


def say(text):
    print(f"check_views: {text}", flush=True)


# Tools

def run_tool(command, script, work, name):
    if shutil.which(command[0]) is None:
        raise Failure(f"{command[0]} is not installed")
    path = os.path.join(work, name)
    with open(path, "w") as stream:
        stream.write(script)
        stream.write(f'\nputs "{END_MARK}"\n' if path.endswith(".tcl") else f'\nprint("{END_MARK}")\n')
    try:
        done = subprocess.run(command + [path], capture_output=True, text=True, timeout=TOOL_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {TOOL_SECONDS} s on {name}")
    output = done.stdout + done.stderr
    with open(path + ".log", "w") as stream:
        stream.write(output)
    if done.returncode != 0 or END_MARK not in output:
        tail = "\n".join(output.strip().splitlines()[-8:])
        raise Failure(f"{command[0]} stopped on {name} (exit {done.returncode}):\n{tail}")
    return output


def warnings_in(output):
    return [line for line in output.splitlines()
            if re.search(r"\bwarning\b|\berror\b", line, re.IGNORECASE)]


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


def sta_command():
    return ["sta", "-no_splash", "-exit"]


def openroad_command():
    return ["openroad", "-no_splash", "-exit", "-threads", "1"]


# Reference facts

def bits(ports):
    found = {}
    for name, (direction, width) in ports.items():
        if width is None:
            found[name] = direction
        else:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                found[f"{name}[{index}]"] = direction
    return found


def rtl_ports(design_path, top):
    root = os.path.dirname(os.path.abspath(design_path))
    design = json.load(open(design_path))
    for file in design["files"]:
        text = open(os.path.join(root, file)).read()
        header = re.search(rf"^module\s+{top}\b(.*?)\);", text, re.MULTILINE | re.DOTALL)
        if header:
            break
    else:
        raise Failure(f"no file of {design_path} declares module {top}")
    body = header.group(1)
    body = body.split("(", 1)[1] if "#(" not in body else body.split(")", 1)[1].split("(", 1)[1]
    ports = {}
    for line in body.splitlines():
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            raise Failure(f"unparsed port line in the RTL header of {top}: {line}")
        direction, high, low, name = match.groups()
        ports[name] = (direction, (int(high), int(low)) if high is not None else None)
    if not ports:
        raise Failure(f"no port found in the RTL header of {top}")
    return ports


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise Failure(f"{os.path.basename(path)} has no module {top}")
    listed = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", module.group(2),
                             re.MULTILINE):
        direction, high, low, name = match.groups()
        ports[name] = (direction, (int(high), int(low)) if high is not None else None)
    if sorted(listed) != sorted(ports):
        raise Failure(f"{os.path.basename(path)}: the port list and the declarations of {top} differ")
    return ports, module.group(2)


def def_facts(path):
    die = None
    pins = {}
    with open(path) as stream:
        in_pins = False
        current = None
        for line in stream:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if words[:1] == ["-"]:
                    current = {"name": words[1].replace("\\", ""), "use": None, "shapes": [], "placed": []}
                    pins[current["name"]] = current
                if current is None:
                    continue
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise Failure(f"{path}: unparsed pin shape: {line.strip()}")
                    numbers = [int(value) for point in points for value in point]
                    current["shapes"].append((words[words.index("LAYER") + 1], numbers))
                if "PLACED" in words or "FIXED" in words:
                    key = "PLACED" if "PLACED" in words else "FIXED"
                    place = re.search(rf"{key}\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                    current["placed"].append((int(place.group(1)), int(place.group(2)), place.group(3)))
    if die is None or not pins:
        raise Failure(f"{path}: no DIEAREA or no PINS section")
    return units, die, pins


def orient(x, y, orientation):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y)}
    if orientation not in turns:
        raise Failure(f"unparsed pin orientation {orientation}")
    return turns[orientation]


def def_pin_rects(pin):
    rects = []
    if len(pin["placed"]) != len(pin["shapes"]) and len(pin["placed"]) != 1:
        raise Failure(f"pin {pin['name']}: {len(pin['shapes'])} shapes and {len(pin['placed'])} placements")
    for index, (layer, numbers) in enumerate(pin["shapes"]):
        px, py, orientation = pin["placed"][min(index, len(pin["placed"]) - 1)]
        x1, y1 = orient(numbers[0], numbers[1], orientation)
        x2, y2 = orient(numbers[2], numbers[3], orientation)
        rects.append((layer, (min(x1, x2) + px, min(y1, y2) + py, max(x1, x2) + px, max(y1, y2) + py)))
    return rects


def pin_map(floorplan):
    text = open(floorplan).read()
    block = re.search(r"set pin_groups \[list \\\n(.*?)\]\n", text, re.DOTALL)
    if not block:
        raise Failure(f"{floorplan}: no pin_groups list")
    groups = []
    for line in block.group(1).splitlines():
        line = line.strip().rstrip("\\").strip()
        match = re.fullmatch(r"(\S+)\s+(left|right|bottom|top):\S+", line)
        if not match:
            raise Failure(f"{floorplan}: unparsed pin group line: {line}")
        groups.append((match.group(1), EDGES[match.group(2)]))
    return groups


def edge_of(name, groups):
    bus = name.split("[")[0]
    for pattern, edge in groups:
        if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(bus, pattern):
            return edge
    return None


def sdc_facts(path):
    text = open(path).read().replace("\\\n", " ")
    constant, false_from, false_to, hold_free = set(), set(), set(), set()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = set(re.findall(r"get_ports \{([^}]*)\}", line))
        if words[0] == "set_case_analysis":
            constant |= ports
        elif words[0] == "set_false_path":
            sides = line.split("-to", 1)
            from_ports = set(re.findall(r"get_ports \{([^}]*)\}", sides[0]))
            to_ports = set(re.findall(r"get_ports \{([^}]*)\}", sides[1])) if len(sides) > 1 else set()
            if "-hold" in words:
                hold_free |= from_ports
            elif "-setup" not in words:
                false_from |= from_ports
                false_to |= to_ports
    return constant, false_from, false_to, hold_free


# Checks

def check_gds(args, work):
    view = os.path.join(args.views, f"{args.top}.gds")
    final = os.path.join(args.results, "6_final.gds")
    failures = []
    digest = [hashlib.sha256(open(path, "rb").read()).hexdigest() for path in (view, final)]
    if digest[0] != digest[1]:
        failures.append("the GDS view differs from 6_final.gds")
    script = f"""
import pya
layout = pya.Layout()
layout.read({view!r})
for cell in layout.top_cells():
    box = cell.bbox()
    print("TOP", cell.name, layout.dbu, box.left, box.bottom, box.right, box.top)
"""
    output = run_tool(["klayout", "-b", "-r"], script, work, "gds.py")
    tops = [line.split() for line in output.splitlines() if line.startswith("TOP ")]
    units, die, _ = def_facts(args.def_file)
    if [top[1] for top in tops] != [args.top]:
        failures.append(f"top cells {[top[1] for top in tops]}, expected {args.top} alone")
    else:
        dbu = float(tops[0][2])
        box = [round(int(value) * dbu * units) for value in tops[0][3:]]
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        if not inside:
            failures.append(f"layout box {box} reaches outside the die {die}")
        say(f"gds: top cell {args.top}, box {box} within die {die}, equal to 6_final.gds")
    return failures


def check_lef(args, work, ports):
    lef = os.path.join(args.views, f"{args.top}.lef")
    tech = args.lefs.split()[0]
    script = f"""
read_lef {{{tech}}}
read_lef {{{lef}}}
set master [[ord::get_db] findMaster {args.top}]
if {{$master eq "NULL"}} {{
  puts "NOMASTER"
}} else {{
  puts "SIZE [$master getWidth] [$master getHeight] [[$master getLib] getDbUnitsPerMicron]"
  foreach mterm [$master getMTerms] {{
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        puts "PIN [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
  foreach box [$master getObstructions] {{
    puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}
"""
    output = run_tool(openroad_command(), script, work, "lef.tcl")
    failures = [f"read: {line}" for line in warnings_in(output)]
    if "NOMASTER" in output:
        return failures + [f"the LEF has no macro {args.top}"]
    size = next(line.split()[1:] for line in output.splitlines() if line.startswith("SIZE "))
    width, height, lef_units = (int(value) for value in size)
    units, die, def_pins = def_facts(args.def_file)
    scale = units / lef_units
    width, height = round(width * scale), round(height * scale)
    if [0, 0, width, height] != die:
        failures.append(f"size {width} x {height} differs from the die {die}")
    shapes = {}
    uses = {}
    for line in output.splitlines():
        if line.startswith("PIN "):
            _, name, use, layer, *box = line.split()
            shapes.setdefault(name, []).append((layer, tuple(round(int(value) * scale) for value in box)))
            uses[name] = use
    obstructions = sorted({line.split()[1] for line in output.splitlines() if line.startswith("OBS ")})
    groups = pin_map(args.floorplan)
    sides = {"west": lambda box: box[0] == 0, "east": lambda box: box[2] == width,
             "south": lambda box: box[1] == 0, "north": lambda box: box[3] == height}
    counts = {}
    for name in sorted(ports):
        edge = edge_of(name, groups)
        if edge is None:
            failures.append(f"{name} has no edge in the pin map of {os.path.basename(args.floorplan)}")
            continue
        if name not in shapes:
            failures.append(f"{name} is missing")
            continue
        if not any(sides[edge](box) for _, box in shapes[name]):
            failures.append(f"{name} is not on the {edge} edge: {shapes[name]}")
            continue
        if name not in def_pins:
            failures.append(f"{name} is not a pin of the final DEF")
        elif sorted(def_pin_rects(def_pins[name])) != sorted(shapes[name]):
            failures.append(f"{name}: LEF shapes {shapes[name]} differ from the final DEF's "
                            f"{def_pin_rects(def_pins[name])}")
        counts[edge] = counts.get(edge, 0) + 1
    extra = sorted(name for name in shapes if name not in ports and uses[name] == "SIGNAL")
    if extra:
        failures.append(f"signal pins that the RTL does not have: {extra}")
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if not supplies:
        failures.append("the final DEF has no supply pin")
    for name in supplies:
        layers = sorted({layer for layer, _ in shapes.get(name, [])})
        if layers != [args.supply_layer]:
            failures.append(f"supply pin {name} on {layers or 'no layer'}, expected {args.supply_layer} alone")
        elif uses[name] != def_pins[name]["use"]:
            failures.append(f"supply pin {name} has use {uses[name]}, expected {def_pins[name]['use']}")
    if obstructions != sorted(args.obs_layers.split()):
        failures.append(f"obstructions on {obstructions}, expected {args.obs_layers.split()}")
    say(f"lef: {width} x {height} dbu, {sum(counts.values())} of {len(ports)} ports on their edges "
        f"({', '.join(f'{edge} {count}' for edge, count in sorted(counts.items()))}), supplies "
        f"{', '.join(supplies)} on {args.supply_layer}, obstructions on {', '.join(obstructions)}")
    return failures


def corner_figures(corner):
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise Failure(f"unparsed corner name {corner}")
    sign, degrees, volts, decimals = match.groups()
    return (-1 if sign else 1) * float(degrees), float(f"{volts}.{decimals}")


def liberty_delays(text):
    delays = {}
    for block in re.split(r'\n\s*pin\("', text)[1:]:
        name = block.split('"', 1)[0]
        values = re.search(r"cell_rise\(\w+\)\s*\{[^}]*?values\(\"([-\d.]+)", block)
        if values:
            delays[name] = float(values.group(1))
    return delays


def check_liberty(args, work, ports, corner, netlist_body):
    path = os.path.join(args.views, f"{args.top}_func_{corner}.lib")
    if not netlist_body:
        raise Failure("no netlist body to tell unread inputs from")
    script = f"""
read_liberty {{{path}}}
foreach library [get_libs *] {{
  puts "LIBRARY [get_name $library]"
}}
foreach cell [get_lib_cells */*] {{
  puts "CELL [get_name $cell]"
  foreach port [get_lib_pins -of_objects $cell] {{
    if {{![$port is_bus]}} {{
      puts "PORT [get_name $port] [get_property $port direction] [get_property $port capacitance]"
    }}
  }}
  foreach arc_set [$cell timing_arc_sets] {{
    set from [$arc_set from]
    set from [expr {{$from eq "NULL" ? "-" : [get_name $from]}}]
    puts "ARC $from [get_name [$arc_set to]] [string map {{{{ }} _}} [$arc_set role]]"
  }}
}}
"""
    output = run_tool(sta_command(), script, work, f"liberty_{corner}.tcl")
    failures = [f"read: {line}" for line in warnings_in(output)]
    libraries = [line.split()[1] for line in output.splitlines() if line.startswith("LIBRARY ")]
    cells = [line.split()[1] for line in output.splitlines() if line.startswith("CELL ")]
    if libraries != [f"{args.top}_func_{corner}"] or cells != [args.top]:
        return failures + [f"libraries {libraries} with cells {cells}, expected {args.top}_func_{corner} with {args.top}"]
    text = open(path).read()
    temperature, voltage = corner_figures(corner)
    nominal = (float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1)),
               float(re.search(r"nom_voltage\s*:\s*([-\d.]+)", text).group(1)))
    if nominal != (temperature, voltage):
        failures.append(f"nominal {nominal[0]} C, {nominal[1]} V, expected {temperature} C, {voltage} V")
    lib_ports = {}
    for line in output.splitlines():
        if line.startswith("PORT "):
            _, name, direction, capacitance = line.split()
            lib_ports[name] = (direction, float(capacitance))
    arcs = {}
    for line in output.splitlines():
        if line.startswith("ARC "):
            _, source, target, role = line.split()
            arcs.setdefault(target, set()).add((source, role))
    constant, false_from, false_to, hold_free = sdc_facts(os.path.join(args.views, f"{args.top}_func.sdc"))
    used = set(re.findall(r"\.\w+\(\s*\\?([^\s()]+)\s*\)", netlist_body))
    used |= set(re.findall(r"assign\s+\S+\s*=\s*\\?([^\s;]+)\s*;", netlist_body))
    clocks = {clock["port"] for clock in json.load(open(args.design))["clocks"]}
    excused = {}
    for name, direction in sorted(ports.items()):
        if name not in lib_ports:
            failures.append(f"{name} is missing")
            continue
        if lib_ports[name][0] != direction:
            failures.append(f"{name} is {lib_ports[name][0]}, the RTL says {direction}")
            continue
        roles = {role for _, role in arcs.get(name, set())}
        if name in clocks:
            if not any(source == name for arcs_to in arcs.values() for source, _ in arcs_to):
                failures.append(f"clock {name} relates no arc")
            if lib_ports[name][1] <= 0:
                failures.append(f"clock {name} has no capacitance")
            continue
        reason = None
        if name in constant:
            reason = "held by case analysis"
        elif name in false_from or name in false_to:
            reason = "on a false path"
        elif direction == "input" and name not in used:
            reason = "read by no cell"
        if direction == "input":
            need = {"setup"} if name in hold_free else {"setup", "hold"}
            if lib_ports[name][1] <= 0 and name in used:
                failures.append(f"{name} has no capacitance")
        else:
            need = {"Reg_Clk_to_Q"}
        if need <= roles:
            continue
        if reason:
            excused.setdefault(reason, []).append(name)
            continue
        failures.append(f"{name} lacks {', '.join(sorted(need - roles))} arcs (has {sorted(roles) or 'none'})")
    extra = sorted(name for name in lib_ports if name not in ports)
    if extra:
        failures.append(f"ports that the RTL does not have: {extra}")
    timed = sum(1 for name in ports if arcs.get(name))
    say(f"liberty {corner}: {len(lib_ports)} ports, {sum(len(value) for value in arcs.values())} arcs, "
        f"{timed} ports with arcs; without: "
        + "; ".join(f"{reason}: {len(names)}" for reason, names in sorted(excused.items())))
    return failures, max(liberty_delays(text).values(), default=0.0)


def check_netlist(args, rtl, supplies):
    failures = []
    plain, body = netlist_ports(os.path.join(args.views, f"{args.top}.v"), args.top)
    supply, _ = netlist_ports(os.path.join(args.views, f"{args.top}_supply.v"), args.top)
    for label, found, expected in (("plain", plain, rtl),
                                   ("supply", supply, {**rtl, **{name: ("inout", None) for name in supplies}})):
        for name in sorted(set(found) | set(expected)):
            if name not in found:
                failures.append(f"{label} netlist lacks {name}")
            elif name not in expected:
                failures.append(f"{label} netlist has {name}, which the RTL does not")
            elif found[name] != expected[name]:
                failures.append(f"{label} netlist: {name} is {found[name]}, the RTL has {expected[name]}")
    say(f"netlist: {len(plain)} ports (plain), {len(supply)} with {', '.join(supplies)}, "
        f"against {len(rtl)} in the RTL")
    return failures, body


def read_design_script(args, corner):
    return f"""
foreach lib [list {tcl_list(args.libs[corner])}] {{
  read_liberty $lib
}}
read_verilog {{{os.path.join(args.views, args.top + ".v")}}}
link_design {args.top}
puts "NETS [llength [get_nets *]]"
puts "LOADED"
"""


def check_spef(args, work, corner):
    path = os.path.join(args.views, f"{args.top}_{corner}.spef")
    with open(path) as stream:
        head = stream.read(4096)
    failures = []
    design = re.search(r'^\*DESIGN "([^"]*)"', head, re.MULTILINE)
    if not design or design.group(1) != args.top:
        failures.append(f"SPEF header names design {design.group(1) if design else 'none'}")
    script = read_design_script(args, corner) + f"""
read_spef {{{path}}}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report
foreach line [split $report "\n"] {{
  set name [string trim $line]
  if {{$name eq "" || [string match "Found *" $name]}} {{
    continue
  }}
  set pin [sta::find_pin $name]
  if {{$pin eq "NULL"}} {{
    puts "DRIVER $name unknown"
    continue
  }}
  set net [$pin net]
  if {{[$pin is_top_level_port]}} {{
    set net [[$pin term] net]
  }}
  set loads 0
  if {{$net ne "NULL"}} {{
    set pins [$net pin_iterator]
    while {{[$pins has_next]}} {{
      if {{[[$pins next] is_load]}} {{
        incr loads
      }}
    }}
    $pins finish
  }}
  puts "DRIVER $name $loads"
}}
"""
    output = run_tool(sta_command(), script, work, f"spef_{corner}.tcl")
    loaded = output.split("LOADED", 1)
    failures += [f"read: {line}" for line in warnings_in(loaded[1] if len(loaded) > 1 else output)]
    nets = int(re.search(r"^NETS (\d+)", output, re.MULTILINE).group(1))
    summary = re.findall(r"Found (\d+) unannotated drivers", output)
    partial = re.findall(r"Found (\d+) partially unannotated drivers", output)
    drivers = [line.split()[1:] for line in output.splitlines() if line.startswith("DRIVER ")]
    if not summary or not partial:
        failures.append("report_parasitic_annotation printed no summary")
    elif int(summary[0]) + int(partial[0]) != len(drivers):
        failures.append(f"{summary[0]} and {partial[0]} drivers reported, {len(drivers)} read")
    else:
        # Drivers of nets without a load have no wire to extract
        loaded = [name for name, loads in drivers if loads != "0"]
        if loaded:
            failures.append(f"{len(loaded)} drivers of nets with loads unannotated: {loaded[:5]}")
        say(f"spef {corner}: {nets} nets in the netlist, {len(drivers)} drivers unannotated, "
            f"{len(drivers) - len(loaded)} of them without a load, {partial[0]} partly annotated")
    return failures


def check_sdc(args, work, mode):
    path = os.path.join(args.views, f"{args.top}_{mode}.sdc")
    text = open(path).read()
    failures = []
    if re.search(r"^\s*source\b|\$::env|\bat_mean_arrival\b", text, re.MULTILINE):
        failures.append("the SDC sources a file or reads a variable, which the parent does not have")
    corner = args.corners[0]
    script = read_design_script(args, corner) + f"""
read_sdc {{{path}}}
foreach clock [all_clocks] {{
  puts "CLOCK [get_name $clock] [get_property $clock period] [get_full_name [lindex [get_property $clock sources] 0]]"
}}
"""
    output = run_tool(sta_command(), script, work, f"sdc_{mode}.tcl")
    loaded = output.split("LOADED", 1)
    failures += [f"read: {line}" for line in warnings_in(loaded[1] if len(loaded) > 1 else output)]
    clocks = {line.split()[3]: (line.split()[1], float(line.split()[2]))
              for line in output.splitlines() if line.startswith("CLOCK ")}
    for clock in json.load(open(args.design))["clocks"]:
        if clock["port"] not in clocks:
            failures.append(f"no clock on port {clock['port']}")
    delays = len(re.findall(r"^set_(?:input|output)_delay\b", text, re.MULTILINE))
    say(f"sdc {mode}: read on the netlist with {len(warnings_in(loaded[-1]))} warnings, clocks "
        + ", ".join(f"{name} {period:g} ns on {port}" for port, (name, period) in sorted(clocks.items()))
        + f", {delays} port delays")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off view back and check it.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--results", required=True, help="the flow's results folder (6_final.gds, 6_final.def)")
    parser.add_argument("--design", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lefs", required=True, help="technology LEF first")
    parser.add_argument("--corners", required=True, help="slowest first")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIB LIB ...")
    parser.add_argument("--obs-layers", default="met1 met2 met3 met4")
    parser.add_argument("--supply-layer", default="met5")
    parser.add_argument("--only", default="gds,lef,netlist,liberty,spef,sdc")
    parser.add_argument("--work", help="folder for the tool scripts and logs (default: a new temporary one)")
    args = parser.parse_args()
    args.corners = args.corners.split()
    args.modes = args.modes.split()
    args.libs = {entry.split("=", 1)[0]: entry.split("=", 1)[1].split() for entry in args.libs}
    args.def_file = os.path.join(args.results, "6_final.def")
    only = args.only.split(",")

    results = {}
    if args.work:
        os.makedirs(args.work, exist_ok=True)
        work = args.work
    else:
        work = tempfile.mkdtemp(prefix="check_views_")
    say(f"views in {args.views}, tool scripts and logs in {work}")

    def run(name, check, *extra):
        say(f"{name}: reading")
        try:
            outcome = check(*extra)
        except (Failure, OSError, ValueError, KeyError, AttributeError, StopIteration) as error:
            outcome = [f"{type(error).__name__}: {error}"]
        failures = outcome[0] if isinstance(outcome, tuple) else outcome
        for failure in failures:
            say(f"{name}: {failure}")
        results[name] = not failures
        say(f"{name}: {'PASS' if not failures else 'FAIL'}")
        return outcome

    try:
        buses = rtl_ports(args.design, args.top)
        _, _, def_pins = def_facts(args.def_file)
    except (Failure, OSError) as error:
        say(f"reference facts: {error}")
        say("FAIL")
        return 1
    ports = bits(buses)
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    say(f"RTL: {len(ports)} port bits of {args.top}; final DEF: supplies {', '.join(supplies)}")

    if "gds" in only:
        run("gds", check_gds, args, work)
    if "lef" in only:
        run("lef", check_lef, args, work, ports)
    netlist_body = ""
    if "netlist" in only or "liberty" in only:
        outcome = run("netlist", check_netlist, args, buses, supplies)
        netlist_body = outcome[1] if isinstance(outcome, tuple) else ""
    if "liberty" in only:
        delays = {}
        for corner in args.corners:
            outcome = run(f"liberty {corner}", check_liberty, args, work, ports, corner, netlist_body)
            if isinstance(outcome, tuple):
                delays[corner] = outcome[1]
        # Order the corners by their slowest clock-to-output
        if len(delays) == len(args.corners):
            order = sorted(delays, key=delays.get, reverse=True)
            say("liberty: slowest clock-to-output " + ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in args.corners))
            results["liberty corners"] = order == args.corners
            if order != args.corners:
                say(f"liberty corners: the models rank {order}, expected {args.corners}")
            say(f"liberty corners: {'PASS' if results['liberty corners'] else 'FAIL'}")
    if "spef" in only:
        for corner in args.corners:
            run(f"spef {corner}", check_spef, args, work, corner)
    if "sdc" in only:
        for mode in args.modes:
            run(f"sdc {mode}", check_sdc, args, work, mode)

    failed = [name for name, passed in results.items() if not passed]
    if not results:
        say("no check selected")
        return 1
    say(f"{len(results) - len(failed)} of {len(results)} checks pass" + (f"; failed: {', '.join(failed)}" if failed else ""))
    say("PASS" if not failed else "FAIL")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
