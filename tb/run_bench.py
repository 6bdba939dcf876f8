#!/usr/bin/env python3
"""Bench runs at a chosen lane count

The sign-off bench runs the design at its default parameters. This script
builds the same bench with Verilator at another BM_LANES value and runs every
run that design.json lists.
"""
import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ("primitives.v", "sky130_fd_sc_hd.v")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=64)
    parser.add_argument("--out", default=str(ROOT / "build" / "bench_lanes"))
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    out = Path(args.out) / f"lanes{args.lanes}"
    out.mkdir(parents=True, exist_ok=True)

    # Copy the top with the lane count as its default, because the bench
    # instantiates the design with no parameter override
    top_source = ROOT / "rtl" / f"{design['top']}.sv"
    text = top_source.read_text()
    default = "parameter int BM_LANES = 32"
    if default not in text:
        print(f"no '{default}' in {top_source}")
        return 1
    top_copy = out / top_source.name
    top_copy.write_text(text.replace(default, f"parameter int BM_LANES = {args.lanes}"))

    # Build the bench
    cell_dir = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = [str(top_copy) if f == f"rtl/{top_source.name}" else str(ROOT / f) for f in design["files"]]
    sources += [str(ROOT / f) for f in bench["files"]]
    sources += [str(cell_dir / name) for name in CELL_MODELS]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench"] + sources
    print(f"building the bench with BM_LANES = {args.lanes}", flush=True)
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        print("build failed")
        return 1
    print(f"built in {time.time() - started:.0f} s", flush=True)

    # Run every run and read its last line
    failures = 0
    period = design["clocks"][0]["period_ns"]
    for plusargs in bench["plusargs"]:
        run = subprocess.run([str(out / "obj" / "bench")] + plusargs.split() + [f"+period_ns={period}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=300)
        # Skip the simulator's own closing report
        lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        passed = run.returncode == 0 and last == "BENCH PASS" and "BENCH FAIL" not in run.stdout
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {plusargs}  ({last})", flush=True)
    print(f"{len(bench['plusargs']) - failures} of {len(bench['plusargs'])} runs passed at BM_LANES = {args.lanes}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
