# Pathankot-CPMD

`cpmd` is a reduced-state detector for quaternary multi-h CPM (3RC pulse,
indices alternating 4/16 and 5/16) in a flight-test telemetry receiver. It
takes two complex samples per symbol, tracks 16 phase states with two
tentative symbols each, and delivers hard decisions packed four to a byte,
at one symbol every four cycles of a 78.125 MHz clock (39.06 Mbit/s). The
block is flat on sky130hd with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros: six hold the survivor ring and two the metric snapshots and quality
records. An APB slave on a 25 MHz clock gives control and readout.

![placed layout](doc/images/cpmd_placed.png)

The picture is the placed block of run "place 2" (commit 21a88a7): macros in
two rows along the north edge, logic in the south band and the east strip.

**The block is not signed off.** It has been taken through placement. A
first clock tree missed the insertion and skew limits and a first global
route overflowed (runs/cts_grt_1.rst); routing, GDS and the full `signoff`
run are open.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | signoff bench, 60d6a09 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | signoff bench, 60d6a09; model/check_model.py, 5f8177c |
| core_clk setup, slow corner with OCV | 12.8 ns, 0.38 ns uncertainty | placed WNS -0.034 ns, TNS -0.065 ns (ideal clocks) | place 2, 21a88a7 |
| hold, fast corner | 0.05 ns uncertainty | +0.032 ns after the tree (placement parasitics) | cts 1, 21a88a7 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | 5.554 ns and 0.985 ns at the slow corner, missed | cts 1, 21a88a7 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; `signoff --early` sdc and constrained pass | early, 9c0050e |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.599 (core 2,779.78 x 1,738.08 um) | place 2, 21a88a7 |
| static IR drop | at most 3% per rail | not measured (grid built, drop not analysed) | open |
| scan | eight chains, clock gating | eight chains of 909 to 910 flops, 134 clock gates | place 2, 21a88a7 |
| macros | eight 256x32 | eight, 1,525,700 um2 | place 2, 21a88a7 |
| size | about 37,000 cells (estimate) | 105,825 cells at `BM_LANES` = 32; the gap is in runs/synth_lanes.rst | synth, 21a88a7 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 99.6% branches; 28 of 30 and 17 of 20 | signoff coverage, 57c6ac1; mutants, 60d6a09 |

## What is closed and what is open

Closed: the specification (doc/spec.rst) and interface (doc/interface.rst),
the design review (doc/design_review.rst), the bit-exact reference model,
the full RTL, the testbench (twelve runs, bit-exact against the model), the
constraints for `func` and `shift`, scan insertion and stitching, and the
flow through placement with its floorplan check.

Open: a clock tree within 3.5 ns insertion and 0.6 ns skew (the first
reached 5.55 ns and 0.99 ns), a placement that keeps the channel to the
traceback logic so that global routing has no overflow (13,366 in the first
trial), detailed routing, GDS, the full `signoff` run and `make signoff`, the scan
shift simulation, the four-state simulation after reset, IR drop, and RTL
freeze. The cell count is 2.9 times the planned estimate. Five mutants
survive the default draw; each is explained in runs/mutants.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after checking the
tools. It regenerates the test cases and compares them with the committed
ones, runs `signoff` on the lock, the design, the bench, coverage and
mutants, runs the bench at 64 lanes, takes the flow through placement, checks the placed floorplan and
scan targets (flow/check_floorplan.py), and runs `signoff --early` on the
placed database. A run from a fresh clone with an empty HOME took 31 minutes on four to six cores (commit 9c0050e), before the 64-lane bench runs were added (about 2 minutes more).

| command | what it does |
|---|---|
| `make model` | runs the reference model's checks (model/check_model.py) |
| `make cases` | writes tests/cases from the floating-point modulator and the model |
| `make bench` | `signoff` lock, design, bench, coverage and mutants |
| `make bench-lanes64` | the twelve bench runs with `BM_LANES` = 64 (tb/run_bench.py) |
| `make place` | macro set, synthesis, floorplan, power grid and placement, with a picture |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff --early` on the placed database |
| `make check-clock-tree` | clock tree, then insertion, skew and clock slew at both corners and modes |
| `make grt` | global routing with the congestion picture |

Builds go to build/, which is best made a link to a scratch folder. Nothing
under build/ is committed.

## Tools

- `signoff`, the machine's sign-off command, configured in signoff/cpmd.toml
  with the locked limits signoff/cpmd.limits.toml. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang).
- Verilator 5 (the bench), KLayout (pictures), Python 3 with NumPy (model).
- The sky130A kit (`$PDK_ROOT`): sky130_fd_sc_hd and sky130_sram_macros.
  flow/make_macros.py makes run-time copies of the SRAM views under build/,
  without the withdrawn 512x32 shape.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; rtl/cpmd_tables_pkg.sv is generated by model/cpmd_tables.py |
| tb/ | testbench and the behavioural SRAM model |
| model/ | reference model, floating-point modulator, case generator, model checks |
| tests/cases/ | test cases written by model/gen_cases.py |
| constraints/ | SDC for `func` and `shift` |
| flow/ | flow settings and hooks, macro set, floorplan check, picture |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |
