"""Scan shift simulation"""

# Run as: python3 flow/scan_shift_sim.py --odb DB.odb --chains scan_chains.txt --out DIR

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(PROJECT_DIR, "tb", "scan_shift_tb.sv")
SRAM_MODEL = os.path.join(PROJECT_DIR, "tb", "sky130_sram_1kbyte_1rw1r_32x256_8.sv")
TOP = "scan_shift_tb"
CHAIN_COUNT = 8
LOCKUP_LATCH = "scan_lockup_latch"
MAX_CYCLES = 65536
LOG_PERIOD_CYCLES = 200

# Netlist writer and chain tracer, run by openroad
# Cells without signal pins (taps, fill, decap) are left out of the netlist,
# because the simulation has nothing to do with them.
NETLIST_TCL = r"""
read_db {@ODB@}
set db [ord::get_db]
set block [ord::get_db_block]

# List the cells without signal pins
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical {@NETLIST@}
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] in $physical } {
    continue
  }
  incr cells
  if { [$master isBlock] } {
    incr macros
  }
}
puts "scan_shift_netlist: $cells cells written, $macros of them macros"

# Find the scan loads of a net, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while { [llength $pending] } {
    set pending [lassign $pending item]
    lassign $item net inverted
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [regexp {^scan_out} [$bterm getName]] } {
        lappend loads [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^sky130_fd_sc_hd__se?df} $master_name] && $pin == "SCD" } {
        lappend loads [list cell $inst $inverted]
      } elseif { [regexp {^sky130_fd_sc_hd__dlx} $master_name] && $pin == "D" } {
        lappend loads [list cell $inst $inverted]
      } elseif { [regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master_name] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [list [$out getNet] $inverted]
          }
        }
      } elseif { [regexp {__(clk)?inv(lp)?_|__bufinv_} $master_name] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [list [$out getNet] [expr { !$inverted }]]
          }
        }
      }
    }
  }
  return $loads
}

# Trace every chain from its scan input
# A problem is written into the trace and the next chain is taken, so that
# the simulation still runs and both views reach the report.
set trace [open {@TRACE@} w]
for {set chain 0} {$chain < @CHAINS@} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    puts $trace "$chain ERROR scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set count 0
  set last "scan_in\[$chain\]"
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set names [lmap load $loads { expr { [lindex $load 0] == "port" ? [lindex $load 1] : [[lindex $load 1] getName] } }]
      puts $trace "$chain ERROR $last drives [llength $loads] scan loads: [lrange $names 0 3]"
      break
    }
    lassign [lindex $loads 0] kind load inverted
    if { $inverted } {
      puts $trace "$chain ERROR $last reaches the next stage inverted"
      break
    }
    if { $kind == "port" } {
      if { $load != "scan_out\[$chain\]" } {
        puts $trace "$chain ERROR chain ends at $load"
      } else {
        puts $trace "$chain END $load"
      }
      break
    }
    puts $trace "$chain [$load getName]"
    set last [$load getName]
    incr count
    set q_pin [$load findITerm Q]
    if { $q_pin == "NULL" || [$q_pin getNet] == "NULL" || $count > 1000000 } {
      puts $trace "$chain ERROR $last has no output net or the chain does not end"
      break
    }
    set net [$q_pin getNet]
  }
  puts "scan_shift_netlist: chain $chain traced through $count cells"
}
close $trace
puts "scan_shift_netlist: DONE"
"""


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(f"ERROR {message}")
    say("FAIL")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="laid-out database of the block")
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by the flow")
    parser.add_argument("--out", required=True, help="folder for the netlist, stimulus and logs")
    parser.add_argument("--pattern-margin", type=int, default=256,
                        help="bits by which the checked pattern exceeds the longest chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed to each tool")
    return parser.parse_args()


def run(command, log_path, timeout, echo):
    """Run a tool with a time limit, keep its log and pass chosen lines on."""
    say(f"running {' '.join(command)}")
    start = time.monotonic()
    timed_out = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)

        def stop():
            timed_out.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, stop)
        timer.start()
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo(line):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        timer.cancel()
    seconds = time.monotonic() - start
    if timed_out.is_set():
        fail(f"{command[0]} timed out after {timeout} s; see {log_path}")
    if process.returncode != 0:
        for line in lines[-15:]:
            print(f"  {line}", flush=True)
        fail(f"{command[0]} exited with {process.returncode} after {seconds:.0f} s; see {log_path}")
    say(f"{command[0]} finished in {seconds:.0f} s")
    return lines


def read_chains(path):
    """Chain members in order, the lockup latch included, from the flow's file."""
    chains = {chain: [] for chain in range(CHAIN_COUNT)}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = re.fullmatch(r"(\d+) (\S+)", line.strip())
            if not match or int(match.group(1)) not in chains:
                fail(f"{path} line {number} is not '<chain 0 to {CHAIN_COUNT - 1}> <cell>': {line.rstrip()!r}")
            chains[int(match.group(1))].append(match.group(2))
    for chain, members in chains.items():
        if not members:
            fail(f"{path} lists no cell for chain {chain}")
    return chains


def read_trace(path):
    traced = {chain: [] for chain in range(CHAIN_COUNT)}
    problems = {}
    ends = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = re.fullmatch(r"(\d+) (ERROR (.*)|END (\S+)|(\S+))", line.rstrip("\n"))
            if not match or int(match.group(1)) not in traced:
                fail(f"{path} line {number} is not understood: {line.rstrip()!r}")
            chain = int(match.group(1))
            if match.group(3) is not None:
                problems[chain] = match.group(3)
            elif match.group(4) is not None:
                ends.add(chain)
            else:
                traced[chain].append(match.group(5))
    for chain in traced:
        if chain not in ends and chain not in problems:
            problems[chain] = "the trace stops without reaching a scan output"
    return traced, problems


def shift_stages(members):
    return sum(1 for name in members if name != LOCKUP_LATCH)


def prbs15(state, count):
    bits = []
    for _ in range(count):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


def make_pattern(chain, length):
    """Pseudo-random bits with runs, alternation and lone bits in between."""
    random_bits = prbs15(0x1ACE + 0x0F35 * chain, length)
    pieces = [
        random_bits[:128],
        [1] * 48,
        random_bits[128:192],
        [0] * 48,
        [1, 0] * 24,
        [0] * 15 + [1] + [0] * 15,
        [1] * 15 + [0] + [1] * 15,
    ]
    pattern = [bit for piece in pieces for bit in piece]
    pattern += random_bits[192:192 + max(0, length - len(pattern))]
    return pattern[:length]


def best_delay(sent, seen, longest):
    """Delay at which the output repeats the input over the most bits."""
    best = None
    for delay in range(0, min(len(seen), 2 * longest + 2)):
        compared = len(seen) - delay
        if compared <= 0:
            break
        matched = sum(1 for index in range(compared) if seen[index + delay] == str(sent[index]))
        if best is None or matched * best[2] > best[1] * compared:
            best = (delay, matched, compared)
    return best


def main():
    args = parse_args()
    start = time.monotonic()

    # Check the inputs and tools
    for path in (args.odb, args.chains, TESTBENCH, SRAM_MODEL):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    model_dir = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    cell_models = [os.path.join(model_dir, name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    for path in cell_models:
        if not os.path.isfile(path):
            fail(f"missing cell model {path}")
    tools = {}
    for tool in ("openroad", "iverilog", "vvp"):
        tools[tool] = shutil.which(tool)
        if not tools[tool]:
            fail(f"{tool} is not on the PATH")
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "cpmd.v")
    trace_path = os.path.join(args.out, "scan_trace.txt")
    for path in (netlist, trace_path):
        if os.path.exists(path):
            os.remove(path)

    # Read the recorded chains
    recorded = read_chains(args.chains)
    lengths = {chain: shift_stages(members) for chain, members in recorded.items()}
    latches = [chain for chain, members in recorded.items() if LOCKUP_LATCH in members]
    say(f"{args.chains}: {sum(lengths.values())} flops in {CHAIN_COUNT} chains, "
        f"lengths {' '.join(str(lengths[chain]) for chain in range(CHAIN_COUNT))}, "
        f"lockup latch in chain {' '.join(map(str, latches)) or 'none'}")

    # Write the netlist and trace the chains
    script = os.path.join(args.out, "scan_shift_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(NETLIST_TCL.replace("@ODB@", os.path.abspath(args.odb))
                  .replace("@NETLIST@", os.path.abspath(netlist))
                  .replace("@TRACE@", os.path.abspath(trace_path))
                  .replace("@CHAINS@", str(CHAIN_COUNT)))
    lines = run([tools["openroad"], "-exit", "-no_splash", "-no_init", script],
                os.path.join(args.out, "openroad.log"), args.timeout,
                lambda line: line.startswith("scan_shift_netlist:") or "ERROR" in line)
    if "scan_shift_netlist: DONE" not in lines:
        fail("openroad stopped before the netlist and trace were written")
    for path in (netlist, trace_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"openroad did not write {path}")
    traced, trace_problems = read_trace(trace_path)

    # Compare the traced chains with the recorded ones
    trace_notes = {}
    for chain in range(CHAIN_COUNT):
        if chain in trace_problems:
            trace_notes[chain] = f"trace: {trace_problems[chain]}"
        elif traced[chain] != recorded[chain]:
            at = next((index for index, (left, right) in enumerate(zip(traced[chain], recorded[chain]))
                       if left != right), min(len(traced[chain]), len(recorded[chain])))
            trace_notes[chain] = (f"trace: {len(traced[chain])} cells in the netlist against "
                                  f"{len(recorded[chain])} recorded, first difference at position {at}")
        if chain in trace_notes:
            say(f"chain {chain} {trace_notes[chain]}")
    say(f"traced order equals the recorded order in {CHAIN_COUNT - len(trace_notes)} of {CHAIN_COUNT} chains")

    # Write the stimulus
    # Every chain shifts its own pattern, so that crossed or shorted chains
    # show up as well. The checked part is longer than the longest chain.
    longest = max(lengths.values())
    cycles = 2 * longest + args.pattern_margin
    if cycles > MAX_CYCLES:
        fail(f"{cycles} cycles exceed the testbench's {MAX_CYCLES}")
    patterns = {chain: make_pattern(chain, cycles) for chain in range(CHAIN_COUNT)}
    stimulus = os.path.join(args.out, "scan_stimulus.hex")
    with open(stimulus, "w") as hex_file:
        for cycle in range(cycles):
            value = sum(patterns[chain][cycle] << chain for chain in range(CHAIN_COUNT))
            hex_file.write(f"{value:02x}\n")
    say(f"stimulus of {cycles} shift cycles written to {stimulus}")

    # Compile the netlist and testbench
    simulation = os.path.join(args.out, "scan_shift.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    run([tools["iverilog"], "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", TOP, "-o", simulation,
         TESTBENCH, *cell_models, SRAM_MODEL, netlist],
        os.path.join(args.out, "iverilog.log"), args.timeout, lambda line: True)

    # Shift
    shift_log = os.path.join(args.out, "scan_out.log")
    if os.path.exists(shift_log):
        os.remove(shift_log)
    lines = run([tools["vvp"], "-n", simulation, f"+stimulus={stimulus}", f"+log={shift_log}",
                 f"+cycles={cycles}"],
                os.path.join(args.out, "vvp.log"), args.timeout, lambda line: True)
    errors = [line for line in lines if re.search(r"\b(ERROR|FATAL|Error|error)\b", line)]
    if errors:
        fail(f"the simulator reported: {errors[0]}")
    if f"scan_shift_tb: DONE {cycles} cycles" not in lines:
        fail("the simulation ended before the last shift cycle")

    # Read the scan outputs
    if not os.path.isfile(shift_log):
        fail(f"the simulation did not write {shift_log}")
    with open(shift_log) as log:
        samples = [line.strip() for line in log]
    if len(samples) != cycles:
        fail(f"{shift_log} holds {len(samples)} samples, {cycles} expected")
    for number, sample in enumerate(samples, 1):
        if not re.fullmatch(r"[01xz]{8}", sample):
            fail(f"{shift_log} line {number} is not understood: {sample!r}")

    # Check each chain
    # Bit k enters at rising edge k and is sampled after edge k + length, so
    # sample k + length must equal it.
    results = []
    for chain in range(CHAIN_COUNT):
        length = lengths[chain]
        sent = patterns[chain]
        seen = [sample[CHAIN_COUNT - 1 - chain] for sample in samples]
        checked = cycles - length
        wrong = [index for index in range(checked) if seen[index + length] != str(sent[index])]
        unknown = sum(1 for index in range(length, cycles) if seen[index] in "xz")
        passed = not wrong and chain not in trace_notes
        note = ""
        if wrong:
            first = wrong[0]
            delay, matched, compared = best_delay(sent, seen, longest)
            note = (f", {len(wrong)} bits wrong ({unknown} unknown), first at pattern bit {first} "
                    f"(sent {sent[first]}, seen {seen[first + length]}); "
                    f"best fit is {delay} stages with {matched} of {compared} bits")
        if chain in trace_notes:
            note += f"; {trace_notes[chain]}"
        results.append(passed)
        say(f"chain {chain}: length {length}, {checked - len(wrong)} of {checked} bits unchanged, "
            f"{'PASS' if passed else 'FAIL'}{note}")

    seconds = time.monotonic() - start
    if all(results):
        say(f"PASS, {CHAIN_COUNT} chains in {seconds:.0f} s")
        return 0
    say(f"FAIL, {results.count(False)} of {CHAIN_COUNT} chains in {seconds:.0f} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
