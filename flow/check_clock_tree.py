"""Clock tree check"""

# Run as: openroad -python -exit flow/check_clock_tree.py --odb DB.odb
#         [--parasitics placement|global_route|spef [--spef PATH | --spef CORNER=PATH ...]]

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# Limits of the specification
MAX_INSERTION_NS = 3.5
MAX_SKEW_NS = 0.6
CLOCKS = ("core_clk", "pclk")
CLOCK_PIN_SLEW_CORNER = "typical"
MAX_CLOCK_PIN_SLEW_NS = 0.150

# Corners of the flow and the typical one
CORNERS = {
    "slow": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "typical": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "fast": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
MODES = {
    "func": "constraints/cpmd_func.sdc",
    "shift": "constraints/cpmd_shift.sdc",
}
ROUTING_LAYERS = {"MIN_ROUTING_LAYER": "met1", "MAX_ROUTING_LAYER": "met4",
                  "MIN_CLK_ROUTING_LAYER": "met3"}

# Cells that the clock passes through on its way to the sinks
PASS_THROUGH = re.compile(r"__(clkbuf|buf|bufinv|clkinvlp|clkinv|inv|clkdlybuf\w+|dlygate\w+|dlymetal\w+|s?dlclkp)_\d+$")
GATE_OUTPUT = {"sdlclkp": "GCLK", "dlclkp": "GCLK"}

# Loads that are no sinks: the antenna repair's diodes
NOT_SINKS = re.compile(r"__diode_\d+$")

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT_MARK = "clock_tree_result: "

# Arrivals and slews per pin, in the session's time unit
# An arrival is the late one of the rising clock edge, with the SDC's
# derates, so insertion and skew are read as setup checks see them.
TCL_PROCS = r"""
proc clock_check_arrivals {pins clock} {
  sta::worst_slack_cmd max
  set lines {}
  foreach name $pins {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> scene path_clock mark]} continue
      if {$path_clock ne $clock || $mark ne "^"} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $scene] || $time > [dict get $found $scene]} {
        dict set found $scene $time
      }
    }
    $paths finish
    dict for {scene time} $found {
      lappend lines "$name $scene $time"
    }
  }
  return [join $lines "\n"]
}

proc clock_check_slews {pins scenes} {
  set lines {}
  foreach name $pins {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach scene $scenes {
      set worst 0.0
      foreach rf {rise fall} {
        set slew [$vertex slew_scenes_string $rf [list [sta::find_scene $scene]] max 0 4]
        set worst [expr {max($worst, $slew)}]
      }
      lappend lines "$name $scene $worst"
    }
  }
  return [join $lines "\n"]
}

# Record clock-path and design-wide transition limits as the SDC sets them
set ::clock_check_slew_limits {}
rename ::sta::set_slew_limit_clk ::clock_check_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rf path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_check_slew_limits [sta::get_name $clock] [sta::time_sta_ui $slew]
  }
  ::clock_check_set_slew_limit_clk $clock $rf $path_type $min_max $slew
}
rename ::sta::set_slew_limit_cell ::clock_check_set_slew_limit_cell
proc ::sta::set_slew_limit_cell {cell min_max slew} {
  if {$min_max eq "max"} {
    lappend ::clock_check_slew_limits * [sta::time_sta_ui $slew]
  }
  ::clock_check_set_slew_limit_cell $cell $min_max $slew
}
"""

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--parasitics", choices=("placement", "global_route", "spef"), default="placement")
    parser.add_argument("--spef", action="append", default=[],
                        help="extracted parasitics with --parasitics spef: PATH for every corner, "
                             "or CORNER=PATH once for each corner")
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION_NS)
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW_NS)
    parser.add_argument("--max-clock-slew", type=float, help="transition limit at every tree pin on top of the SDC's")
    parser.add_argument("--max-clock-pin-slew", type=float, default=MAX_CLOCK_PIN_SLEW_NS,
                        help=f"transition limit at register clock pins at the {CLOCK_PIN_SLEW_CORNER} corner")
    parser.add_argument("--macros", default=os.path.join(PROJECT_DIR, "build", "macros"))
    parser.add_argument("--mode", choices=sorted(MODES), help="measure one mode in this session")
    return parser.parse_args()


def tcl_list(names):
    """Brace each name, since instance names hold escaped brackets."""
    return " ".join(f"{{{name}}}" for name in names)


def tcl_lines(design, command):
    text = design.evalTclString(command)
    return [line.split() for line in text.splitlines() if line.strip()]


def trace_tree(block, port_name):
    """Walk the clock net from the port through buffers and gates.

    Each sink is listed with its branch, the first cell on its way that
    shares its input net with another load.
    """
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        raise RuntimeError(f"port {port_name} has no net")
    nets = [(port.getNet(), None)]
    seen = set()
    tree_pins = []
    sinks = []
    while nets:
        net, branch = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms()
                 if not iterm.isOutputSignal() and not NOT_SINKS.search(iterm.getInst().getMaster().getName())]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            tree_pins.append(name)
            if iterm.isOutputSignal():
                continue
            below = branch or (inst.getName() if len(loads) > 1 else None)
            if NOT_SINKS.search(master):
                continue
            if PASS_THROUGH.search(master):
                kind = re.search(r"__(\w+?)_\d+$", master).group(1)
                output = inst.findITerm(GATE_OUTPUT.get(kind, "X" if "inv" not in kind else "Y"))
                # Skip the tree builder's dummy loads, whose outputs are open
                if output is not None and output.getNet() is not None:
                    nets.append((output.getNet(), below))
            else:
                sinks.append((name, inst.getMaster().isBlock(), below or inst.getName()))
    return tree_pins, sinks


def spef_files(args):
    """Map each corner to its SPEF file, from PATH or CORNER=PATH arguments."""
    if not args.spef:
        raise RuntimeError("--parasitics spef needs --spef")
    files = {}
    for value in args.spef:
        corner, _, path = value.rpartition("=")
        for name in ([corner] if corner else list(CORNERS)):
            if name not in CORNERS:
                raise RuntimeError(f"unknown corner {name} in --spef {value}")
            files[name] = path
    missing = [corner for corner in CORNERS if corner not in files]
    if missing:
        raise RuntimeError(f"no SPEF for {', '.join(missing)}")
    for path in set(files.values()):
        if not os.path.isfile(path):
            raise RuntimeError(f"SPEF {path} not found")
    return files


def measure_mode(args):
    from openroad import Design, Tech

    sdc = os.path.join(PROJECT_DIR, MODES[args.mode])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_lib_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    macro_libs = sorted(os.path.join(args.macros, name) for name in os.listdir(args.macros)
                        if name.endswith("_TT_1p8V_25C.lib"))
    if not macro_libs:
        raise RuntimeError(f"no SRAM Liberty view in {args.macros}")

    # Read the design and every corner
    print(f"{args.mode}: reading {args.odb}", flush=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    design.evalTclString(f"define_corners {' '.join(CORNERS)}")
    for corner, lib in CORNERS.items():
        for path in [os.path.join(kit_lib_dir, lib)] + macro_libs:
            design.evalTclString(f"read_liberty -corner {corner} {{{path}}}")

    # Read the mode's SDC against the built tree
    print(f"{args.mode}: reading {sdc}", flush=True)
    design.evalTclString(TCL_PROCS)
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"source {{{sdc}}}")
    design.evalTclString("set_propagated_clock [all_clocks]")

    # Estimate parasitics once the clocks propagate, so that clock nets count
    for name, value in ROUTING_LAYERS.items():
        os.environ.setdefault(name, value)
    design.evalTclString(f"source {{{flow_home}/platforms/sky130hd/setRC.tcl}}")
    if args.parasitics == "spef":
        spef = spef_files(args)
        for corner in CORNERS:
            print(f"{args.mode}: reading {spef[corner]} for {corner}", flush=True)
            design.evalTclString(f"read_spef -corner {corner} {{{spef[corner]}}}")
    elif args.parasitics == "global_route":
        if design.evalTclString("grt::have_routes") != "1":
            raise RuntimeError(f"{args.odb} holds no global routes")
        design.evalTclString("estimate_parasitics -global_routing")
    else:
        design.evalTclString("estimate_parasitics -placement")
    recorded = design.evalTclString("set ::clock_check_slew_limits").split()
    result = {"mode": args.mode, "clocks": {}}
    for clock in CLOCKS:
        limits = [float(value) for name, value in zip(recorded[::2], recorded[1::2]) if name in (clock, "*")]
        if args.max_clock_slew is not None:
            limits.append(args.max_clock_slew)
        result["clocks"][clock] = measure_clock(design, block, clock, min(limits, default=None), args)
    print(RESULT_MARK + json.dumps(result), flush=True)


def measure_clock(design, block, clock, slew_limit, args):
    """Insertion, skew and slews of one clock at every corner."""
    tree_pins, sinks = trace_tree(block, clock)
    macro_sinks = [name for name, is_macro, _ in sinks if is_macro]
    register_pins = set(name for name, is_macro, _ in sinks if not is_macro)
    print(f"{args.mode}: {clock}: {len(sinks)} sinks ({len(macro_sinks)} SRAM clock pins), "
          f"{len(tree_pins)} tree pins", flush=True)
    sink_names = [name for name, _, _ in sinks]
    branch_of = {name: branch for name, _, branch in sinks}
    arrivals = {}
    for name, scene, value in tcl_lines(design, f"clock_check_arrivals {{{tcl_list(sink_names)}}} {clock}"):
        arrivals.setdefault(scene, {})[name] = float(value)
    slews = {}
    for name, scene, value in tcl_lines(design, f"clock_check_slews {{{tcl_list(tree_pins)}}} {{{' '.join(CORNERS)}}}"):
        slews.setdefault(scene, {})[name] = float(value)

    figures = {"slew_limit": slew_limit, "corners": {}}
    for corner in CORNERS:
        times = arrivals.get(corner, {})
        missing = [name for name in sink_names if name not in times]
        latest = max(times, key=times.get) if times else None
        earliest = min(times, key=times.get) if times else None
        macro_times = [times[name] for name in macro_sinks if name in times]
        branches = {}
        for name, time in times.items():
            low, high = branches.get(branch_of[name], (time, time))
            branches[branch_of[name]] = (min(low, time), max(high, time))
        corner_slews = slews.get(corner, {})
        worst_slew_pin = max(corner_slews, key=corner_slews.get) if corner_slews else None
        over = sorted((name for name, value in corner_slews.items()
                       if slew_limit is not None and value > slew_limit), key=corner_slews.get, reverse=True)
        pin_slews = {name: value for name, value in corner_slews.items() if name in register_pins}
        worst_pin = max(pin_slews, key=pin_slews.get) if pin_slews else None
        pins_over = [name for name, value in pin_slews.items() if value > args.max_clock_pin_slew]
        figures["corners"][corner] = {
            "sinks": len(times),
            "missing": missing[:10],
            "missing_count": len(missing),
            "insertion": times[latest] if latest else None,
            "insertion_pin": latest,
            "earliest": times[earliest] if earliest else None,
            "earliest_pin": earliest,
            "macro_min": min(macro_times, default=None),
            "macro_max": max(macro_times, default=None),
            "branches": branches,
            "worst_slew": corner_slews[worst_slew_pin] if worst_slew_pin else None,
            "worst_slew_pin": worst_slew_pin,
            "slew_over": over[:10],
            "slew_over_count": len(over),
            "clock_pins": len(pin_slews),
            "worst_pin_slew": pin_slews[worst_pin] if worst_pin else None,
            "worst_pin_slew_pin": worst_pin,
            "pin_slew_over_count": len(pins_over),
        }
    return figures


def judge(results, args):
    for result in results:
        mode = result["mode"]
        for clock, clock_figures in result["clocks"].items():
            limit = clock_figures["slew_limit"]
            for corner, figures in clock_figures["corners"].items():
                label = f"{mode} {clock} {corner}"
                check(f"{label} sinks timed", figures["missing_count"] == 0 and figures["sinks"] > 0,
                      f"{figures['sinks']} sinks with a propagated arrival"
                      + (f", {figures['missing_count']} without, e.g. {figures['missing'][0]}"
                         if figures["missing_count"] else ""))
                if not figures["sinks"]:
                    continue
                insertion = figures["insertion"]
                skew = insertion - figures["earliest"]
                check(f"{label} insertion", insertion <= args.max_insertion,
                      f"{insertion:.3f} ns at {figures['insertion_pin']}, limit {args.max_insertion:g} ns")
                check(f"{label} skew", skew <= args.max_skew,
                      f"{skew:.3f} ns, earliest {figures['earliest']:.3f} ns at {figures['earliest_pin']}, "
                      f"limit {args.max_skew:g} ns")
                if figures["macro_min"] is not None:
                    print(f"      {label} SRAM clock pins: {figures['macro_min']:.3f} to "
                          f"{figures['macro_max']:.3f} ns", flush=True)
                for branch, (low, high) in sorted(figures["branches"].items()):
                    print(f"      {label} branch {branch}: {low:.3f} to {high:.3f} ns", flush=True)
                if limit is None:
                    check(f"{label} tree slew", False, "the SDC sets no transition limit")
                else:
                    check(f"{label} tree slew", figures["slew_over_count"] == 0,
                          f"worst {figures['worst_slew']:.3f} ns at {figures['worst_slew_pin']}, limit {limit:g} ns"
                          + (f", {figures['slew_over_count']} pins over" if figures["slew_over_count"] else ""))
                detail = (f"worst {figures['worst_pin_slew']:.3f} ns at {figures['worst_pin_slew_pin']}, "
                          f"{figures['pin_slew_over_count']} of {figures['clock_pins']} pins over "
                          f"{args.max_clock_pin_slew * 1000:.0f} ps")
                if corner == CLOCK_PIN_SLEW_CORNER:
                    check(f"{label} clock pin slew", figures["pin_slew_over_count"] == 0, detail)
                else:
                    print(f"      {label} clock pin slew: {detail}", flush=True)


def main():
    args = parse_args()
    if args.mode:
        measure_mode(args)
        return 0

    # Time each mode in a session of its own
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL  openroad: not found", flush=True)
        return 1
    results = []
    for mode in MODES:
        command = [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   "--odb", args.odb, "--parasitics", args.parasitics, "--macros", args.macros,
                   "--mode", mode]
        for value in args.spef:
            command += ["--spef", value]
        if args.max_clock_slew is not None:
            command += ["--max-clock-slew", str(args.max_clock_slew)]
        command += ["--max-clock-pin-slew", str(args.max_clock_pin_slew)]
        print(f"Mode {mode}", flush=True)
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        result = None
        for line in process.stdout:
            if line.startswith(RESULT_MARK):
                result = json.loads(line[len(RESULT_MARK):])
            elif re.match(rf"{mode}: |Traceback|\s+File |\w+Error|\[ERROR", line):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        check(f"{mode} session", process.returncode == 0 and result is not None,
              f"exit {process.returncode}" + ("" if result else ", no figures"))
        if result:
            results.append(result)

    print("Figures", flush=True)
    judge(results, args)
    print(f"{'FAIL' if failures else 'PASS'}: clock tree, {len(failures)} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
