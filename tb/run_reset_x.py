#!/usr/bin/env python3
"""Four-state reset simulation with Icarus Verilog"""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ("primitives.v", "sky130_fd_sc_hd.v")
SRAM_MODEL = "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
BENCH = "tb/reset_x_tb.sv"
TABLES = "rtl/cpmd_tables_pkg.sv"
DATAPATH = "rtl/cpmd_pkg.sv"
DEMO_DEFINES = ("RESET_X_SKIP_APB_RESET",)
NETLIST_DEFINE = "RESET_X_NETLIST"
COMPILE_SECONDS = 300
RUN_SECONDS = 300
SYMBOLS = 40
MIN_EDGES = 5000

# Package rewrites, each to be found exactly once
# Icarus cannot elaborate array parameters, so the RTL run compiles copies in
# which the tables are flat vectors read by part-selects. The bench prints every
# table value as elaborated and judge() compares them with the original package.
TABLE_REWRITES = [
    ("localparam logic [8:0] ROT_CONST [0:8] = '{", "localparam logic [9*9-1:0] ROT_CONST = {"),
    ("localparam logic [4:0] PHASE [0:1][0:1][0:3][0:3][0:3] = '{", "localparam logic [256*5-1:0] PHASE = {"),
]
DATAPATH_REWRITES = [
    ("int'(ROT_CONST[angle])", "int'(ROT_CONST[(8 - angle) * 9 +: 9])"),
    ("int'(ROT_CONST[8 - angle])", "int'(ROT_CONST[angle * 9 +: 9])"),
    ("int'(PHASE[k5][sample][symbol][tail/4][tail%4])",
     "int'(PHASE[(255 - (((k5 * 2 + sample) * 4 + symbol) * 16 + tail)) * 5 +: 5])"),
]

# Compiler messages that are expected
COMPILE_NOTES = [
    # Icarus makes such a process sensitive to the whole vector, which changes no result
    re.compile(r"^\S+: sorry: constant selects in always_\* processes are not (fully|currently) supported "),
    # The RTL has no `timescale and takes the command file's default
    re.compile(r"^warning: Found both default and explicit timescale based delays\. Use$"),
    re.compile(r"^\s+: -Wtimescale to find the design element\(s\) with no explicit$"),
    re.compile(r"^\s+: timescale\.$"),
]

# Bench lines
LINE_PATTERNS = {
    "table": re.compile(r"^TABLE (rot_cos|rot_sin) (\d+) (\S+)$|^TABLE phase (\d) (\d) (\d) (\d+) (\S+)$"),
    "sram": re.compile(r"^SRAM (unwritten|written) (\S+)$"),
    "step": re.compile(r"^STEP \d+\.\d+ ns .+$"),
    "powerup": re.compile(r"^POWERUP unknown:(( \w+)*)$"),
    "apb": re.compile(r"^APB \d+\.\d+ ns +(read|write) [0-9a-f]{3} data \S+ pslverr \S$"),
    "unknown": re.compile(r"^UNKNOWN (\d+\.\d+) ns (.+) (\S+)=(\S+)$"),
    "error": re.compile(r"^ERROR \d+\.\d+ ns .+$"),
    "data": re.compile(r"^DATA (\w+) (known at every edge|unknown at \d+ edges from .+)$"),
    "summary": re.compile(r"^SUMMARY((?: \w+ \d+)+)$"),
    "result": re.compile(r"^RESET-X (PASS|FAIL)$"),
    "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
}


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def rewrite(text, rewrites, name):
    for old, new in rewrites:
        count = text.count(old)
        if count != 1:
            raise Failure(f"'{old}' found {count} times in {name}, expected once")
        text = text.replace(old, new)
    return text


def original_tables():
    text = (ROOT / TABLES).read_text()
    rot_line = re.search(r"ROT_CONST \[0:8\] = '\{([^}]*)\}", text)
    phase_block = re.search(r"PHASE \[0:1\]\[0:1\]\[0:3\]\[0:3\]\[0:3\] = '\{(.*?)\};", text, re.S)
    if not rot_line or not phase_block:
        raise Failure(f"tables not found in {TABLES}")
    rot = [int(value) for value in re.findall(r"9'd(\d+)", rot_line.group(1))]
    phase = [int(value) for value in re.findall(r"5'd(\d+)", phase_block.group(1))]
    if len(rot) != 9 or len(phase) != 256:
        raise Failure(f"{len(rot)} rotation and {len(phase)} phase values in {TABLES}")
    expect = {}
    for angle in range(9):
        expect[("rot_cos", angle)] = str(rot[angle])
        expect[("rot_sin", angle)] = str(rot[8 - angle])
    for index, value in enumerate(phase):
        k5, sample, symbol, tail = index // 128, index // 64 % 2, index // 16 % 4, index % 16
        expect[("phase", k5, sample, symbol, tail)] = str(value)
    return expect


def cell_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    cell_dir = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    return [cell_dir / name for name in CELL_MODELS]


def check_present(sources):
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise Failure("missing " + ", ".join(missing))
    return sources


def prepare_rtl(out):
    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
    for name in (TABLES, DATAPATH):
        if name not in files:
            raise Failure(f"{name} not in design.json")
    check_present([ROOT / name for name in files])

    # Write the package copies
    source_dir = out / "src"
    source_dir.mkdir(parents=True, exist_ok=True)
    tables_text = rewrite((ROOT / TABLES).read_text(), TABLE_REWRITES, TABLES).replace("'{", "{")
    (source_dir / Path(TABLES).name).write_text(tables_text)
    datapath_text = rewrite((ROOT / DATAPATH).read_text(), DATAPATH_REWRITES, DATAPATH)
    (source_dir / Path(DATAPATH).name).write_text(datapath_text)

    sources = []
    for name in files:
        if name in (TABLES, DATAPATH):
            sources.append(source_dir / Path(name).name)
        else:
            sources.append(ROOT / name)
    sources += [ROOT / SRAM_MODEL, ROOT / BENCH]
    return check_present(sources + cell_models())


def prepare_netlist(out, netlist):
    # Copy the netlist first, because the flow may rewrite it during the run
    check_present([netlist])
    copy = out / "netlist" / netlist.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(netlist, copy)
    digest = hashlib.sha256(copy.read_bytes()).hexdigest()
    say(f"  netlist {netlist} copied, sha256 {digest[:16]}")
    sources = [copy, ROOT / SRAM_MODEL, ROOT / BENCH]
    return check_present(sources + cell_models())


def compile_bench(out, sources, defines):
    command_file = out / "reset_x.cmd"
    command_file.write_text("+timescale+1ns/1ps\n")
    image = out / "reset_x.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-c", str(command_file), "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "-s", "reset_x_tb", "-o", str(image)]
    command += [f"-D{name}" for name in defines]
    command += [str(path) for path in sources]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"iverilog did not finish in {COMPILE_SECONDS} s")
    (out / "compile.log").write_text(result.stdout + result.stderr)
    notes = 0
    others = []
    for line in (result.stdout + result.stderr).splitlines():
        if any(pattern.search(line) for pattern in COMPILE_NOTES):
            notes += 1
        elif line.strip():
            others.append(line)
    for line in others[:40]:
        say(f"  {line}")
    if result.returncode != 0 or others or not image.is_file():
        raise Failure(f"iverilog exit {result.returncode}, {len(others)} unexpected lines")
    return notes


def run_bench(out):
    log_path = out / "reset_x.log"
    process = subprocess.Popen(["vvp", "-n", str(out / "reset_x.vvp")], cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    timed_out = threading.Event()

    def stop():
        timed_out.set()
        process.kill()

    timer = threading.Timer(RUN_SECONDS, stop)
    timer.start()
    lines = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("STEP", "POWERUP", "UNKNOWN", "ERROR", "SRAM", "APB")):
                say(f"  {line}")
    process.wait()
    timer.cancel()
    if timed_out.is_set():
        raise Failure(f"simulation did not finish in {RUN_SECONDS} s")
    return process.returncode, lines


def judge(returncode, lines, netlist):
    problems = []
    kinds = []
    tables = {}
    sram = {}
    summary = None
    unknowns = []
    powerup = None
    unparsed = []
    for line in lines:
        kind = next((name for name, pattern in LINE_PATTERNS.items() if pattern.match(line)), None)
        if kind is None:
            unparsed.append(line)
            continue
        kinds.append(kind)
        match = LINE_PATTERNS[kind].match(line)
        if kind == "table":
            if match.group(1):
                key = (match.group(1), int(match.group(2)))
                value = match.group(3)
            else:
                key = ("phase",) + tuple(int(match.group(index)) for index in range(4, 8))
                value = match.group(8)
            if key in tables and tables[key] != value:
                problems.append(f"table {key} printed as {tables[key]} and {value}")
            tables[key] = value
        elif kind == "sram":
            sram[match.group(1)] = match.group(2)
        elif kind == "powerup":
            powerup = match.group(1).split()
        elif kind == "unknown":
            unknowns.append(line)
        elif kind == "error":
            problems.append(line)
        elif kind == "summary":
            fields = match.group(1).split()
            summary = {fields[index]: int(fields[index + 1]) for index in range(0, len(fields), 2)}

    # Tables against the original package
    if netlist:
        if tables:
            problems.append("table lines in a netlist run")
    else:
        expect = original_tables()
        wrong = [key for key in expect if tables.get(key) != expect[key]]
        extra = [key for key in tables if key not in expect]
        if wrong or extra:
            problems.append(f"{len(wrong)} table values differ from {TABLES}, {len(extra)} unexpected")
            for key in wrong[:5]:
                problems.append(f"table {key}: {tables.get(key)}, expected {expect[key]}")
        else:
            say(f"  tables: {len(expect)} values equal those of {TABLES}")

    # SRAM model
    if sram.get("unwritten") != "x" * 32:
        problems.append(f"SRAM model read of an unwritten word gave {sram.get('unwritten')}, not all X")
    if sram.get("written") != "5a3c0f96":
        problems.append(f"SRAM model read back {sram.get('written')}")

    # Power-up state
    if not powerup:
        problems.append("no control output was unknown before reset, so the X start is not shown")
    else:
        say(f"  unknown before reset: {' '.join(powerup)}")

    # Counts
    if summary is None:
        problems.append("no SUMMARY line")
    else:
        wanted = {"unknowns": 0, "errors": 0, "samples": 2 * SYMBOLS, "symbols": SYMBOLS}
        for key, value in wanted.items():
            if summary.get(key) != value:
                problems.append(f"{key} is {summary.get(key)}, expected {value}")
        if summary.get("edges", 0) < MIN_EDGES:
            problems.append(f"only {summary.get('edges')} edges checked")
        for key in ("dec_valid_edges", "prdata_reads"):
            if summary.get(key, 0) == 0:
                problems.append(f"{key} is 0")
    problems += unknowns
    problems += [f"unparsed line: {line}" for line in unparsed[:10]]
    if len(unparsed) > 10:
        problems.append(f"{len(unparsed) - 10} more unparsed lines")
    if unparsed or kinds[-2:] != ["result", "finish"] or lines[-2:-1] != ["RESET-X PASS"]:
        problems.append("the bench did not end with RESET-X PASS")
    if returncode != 0:
        problems.append(f"vvp exit {returncode}")
    return problems, summary, unknowns


def main():
    try:
        return run()
    except Failure as failure:
        say(f"reset-x FAIL: {failure}")
        return 1


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "reset_x"))
    parser.add_argument("--define", action="append", default=[], choices=DEMO_DEFINES,
                        help="bench define that breaks the reset, for showing the check fail")
    parser.add_argument("--netlist", help="simulate this gate-level netlist in place of the RTL")
    args = parser.parse_args()
    started = time.time()

    # Tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    say(f"{version[0] if version else 'iverilog gave no version'} at {shutil.which('iverilog')}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.define:
        say(f"bench define {name}: this run must fail")

    # Sources
    defines = list(args.define)
    if args.netlist:
        say("preparing the gate-level netlist")
        sources = prepare_netlist(out, Path(args.netlist).resolve())
        defines.append(NETLIST_DEFINE)
    else:
        say("preparing the RTL")
        sources = prepare_rtl(out)

    # Compile
    say(f"compiling {len(sources)} files with Icarus Verilog")
    notes = compile_bench(out, sources, defines)
    say(f"  compiled in {time.time() - started:.1f} s, {notes} expected compiler notes (compile.log)")

    # Simulate
    say("simulating")
    run_started = time.time()
    returncode, lines = run_bench(out)
    say(f"  simulated in {time.time() - run_started:.1f} s, log {out / 'reset_x.log'}")

    # Judge the log
    say("checking the log")
    problems, summary, unknowns = judge(returncode, lines, bool(args.netlist))
    for line in lines:
        if line.startswith("DATA"):
            say(f"  {line}")
    if summary:
        say("  " + ", ".join(f"{key} {value}" for key, value in summary.items()))
    for problem in problems:
        say(f"  {problem}")
    elapsed = time.time() - started
    if problems:
        say(f"reset-x FAIL: {len(problems)} problems, {len(unknowns)} unknown outputs shown, {elapsed:.1f} s")
        return 1
    design = "gate-level netlist" if args.netlist else "RTL"
    say(f"reset-x PASS: {design}, no unknown control output after reset, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
