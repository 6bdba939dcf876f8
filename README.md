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
The current placement and its global route are in runs/place_route_6.rst.

**The block is not signed off.** Trial 6 (commit cecbb38 for the RTL and
floorplan, 74634d0 for its global route, fe9d01d for detailed routing) was
placed, given its clock tree, routed globally with 43 overflow left in one
gcell beside the ACS, and routed in detail on 14 threads (route 6e,
runs/route_6e.rst). The router's violations fell from 128,471 to 152
after its 23rd iteration, slowly from the 15th on, and its last pass had
not ended when the session stopped, so no routed database exists; 306 of the 326
after iteration 15 lie in the ACS, whose cells fill 68% of their area. Raising the global-route
reserves on met1 and met2 (grt 7a, 7b) made the ACS overflow in global
routing instead, so the next trial spreads the ACS.

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | signoff bench, cecbb38 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | signoff bench, cecbb38; model/check_model.py, 5f8177c |
| core_clk setup, slow corner with OCV | 12.8 ns, 0.38 ns uncertainty | WNS -0.168 ns, TNS -1.445 ns after the tree and repair (placement parasitics), missed, five endpoints in the ACS | cts 6, cecbb38 |
| hold, fast corner | 0.05 ns uncertainty | +0.037 ns after the tree (placement parasitics) | cts 6, cecbb38 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | insertion 4.617 ns at the slow corner, missed (three tree designs, best 4.617); skew 0.571 ns slow, 0.209 ns fast | cts 6, cecbb38 |
| global routing | no overflow | 43 in one gcell beside the ACS, missed (1,596 in grt 5, 29 in grt 6b) | grt 6d, 74634d0 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; `signoff --early` sdc and constrained pass | early on place 6, cecbb38 |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um, channel 154.5 um) | check_floorplan on place 6, cecbb38 |
| static IR drop | at most 3% per rail | not measured: the full sign-off run has not completed | open |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops, 7,353 scan flops; a shift through every chain passed in simulation on a placed database of place 4 | check_floorplan on place 6, cecbb38; place 4, 4c39330 |
| macros | eight 256x32 | eight, 1,525,700 um2 | place 6, cecbb38 |
| size | about 37,000 cells (estimate) | 105,350 cells at `BM_LANES` = 32; the gap is in runs/synth_lanes.rst | synth, cecbb38 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 99.6% branches; 27 of 30 and 17 of 20 | signoff coverage and mutants, cecbb38 |

## What is closed and what is open

Closed: the specification (doc/spec.rst) and interface (doc/interface.rst),
the design review (doc/design_review.rst), the bit-exact reference model,
the full RTL (frozen), the testbench (twelve runs, bit-exact against the
model), the constraints for `func` and `shift`, scan insertion and
stitching, the flow through global routing with its floorplan check, the
designed clock trunk with skew inside 0.6 ns, the routed ECO stage
(flow/eco.tcl), the four-state simulation after reset (tb/run_reset_x.py,
RTL in Icarus, no unknown control output) and the scan shift simulation
(flow/scan_shift_sim.py).

Open: global routing without overflow (43 in one gcell beside the ACS), the
setup miss after the tree (-0.168 ns, from each ACS state's index register
on the free clock to its gated metric registers), a clock insertion within
3.5 ns (best 4.617 ns), detailed routing to a clean result (152 violations
after the 23rd iteration of route 6e, nearly all met1 and met2 in the ACS,
whose cells fill 68% of their area; higher met1 and met2 reserves moved
the overflow into global routing instead), antenna repair (off: its
incremental global route did not end within 25 minutes, and on the
global-routed database it stopped with GRT-0183), the routed ECO round,
extracted timing per mode and corner, IR drop, the full `signoff` run on
the routed design with its pending list, and `make signoff` from a clean
checkout. The cell count is 2.8 times the planned estimate. Six mutants
survive the default draw, each with its reason in runs/mutants.rst.

The sign-off groups that need no layout pass on the netlist of the clock-tree
database with its nets renamed as the final stage renames them (lock,
design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
gatesim; runs/route_6e.rst). Routing leaves that netlist unchanged, apart
from fill.

## Use

The test command is `make ci`, which `.ci/run` calls after checking the
tools. It regenerates the test cases and compares them with the committed
ones, runs `signoff` on the lock, the design, the bench, coverage and
mutants, runs the bench at 64 lanes and the four-state simulation after
reset, takes the flow through placement, checks the placed floorplan and
scan targets (flow/check_floorplan.py), and runs `signoff --early` on the
placed database. A run from a fresh clone with an empty HOME took 31 minutes
on four to six cores (commit 9c0050e); CI has not been timed since the
placement settings changed.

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
| `make gds` | detailed routing, fill cells, the routed ECO (flow/eco.tcl), the final database, GDS and the routed picture |
| `make check-clock-tree-final` | insertion, skew and clock slew on the final database with its extracted SPEF |
| `make reset-x` | four-state simulation after reset (Icarus) |
| `make scan-shift` | shift through every scan chain of the final netlist (Icarus) |
| `make signoff` | everything from a clean checkout, the project's own checks, then `signoff run` |

Builds go to build/, which is best made a link to a scratch folder. Nothing
under build/ is committed.

## Tools

- `signoff`, the machine's sign-off command, configured in signoff/cpmd.toml
  with the locked limits signoff/cpmd.limits.toml. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang).
- Verilator 5 (the bench), Icarus Verilog (four-state and scan shift simulations),
  KLayout (pictures), Python 3 with NumPy (model).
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
