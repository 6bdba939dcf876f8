# Pathankot-CPMD

`cpmd` is a reduced-state detector for quaternary multi-h CPM (3RC pulse,
indices alternating 4/16 and 5/16) in a flight-test telemetry receiver. It
takes two complex samples per symbol, tracks 16 phase states with two
tentative symbols each, and delivers hard decisions packed four to a byte,
at one symbol every four cycles of a 78.125 MHz clock (39.06 Mbit/s). The
block is flat on sky130hd with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros: six hold the survivor ring and two the metric snapshots and quality
records. An APB slave on a 25 MHz clock gives control and readout.

![routed layout](doc/images/cpmd_routed.png)

The picture is the routed block of trial 15 (met2 to met4 wires of the top
level, drawn by flow/layout_picture.py): SRAMs in two rows along the north
edge, the channel between them, and the south band laid out by units
(correlators at the sides, lanes round the ACS in the middle, APB at the
south-west corner).

**The block is not signed off.** Trial 15 (runs/trial_15.rst; the flow of
commit 00fce72 from the floorplan on, on the synthesized netlist of the RTL
freeze) is routed to GDS with no router violation and no antenna violation.
`signoff run signoff/cpmd.toml` on it at commit 9624294 (2,138 s) reads
SIGNOFF OPEN: 28 groups pass, and slack and electrical are open on the rows
of signoff/pending. Its figures are in the table below. The open items are
setup at the slow corner (-0.170 ns on 13 endpoints) and slew (255 pins over
0.5 ns at the slow corner, one at the typical corner); the project's own
clock check misses insertion by 11 ps and skew at the slow corner. Against
trial 12, the block's earlier state, trial 15 closes capacitance, cuts the
slew misses from 684 pins (worst 1.599 ns) to 255 (worst 0.797 ns) and
insertion from 3.626 to 3.511 ns, with setup 10 ps worse (-0.160 ns on one
endpoint).

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.
"Final 15" is trial 15's final database, from the flow of commit 00fce72.
Its first sign-off run, at that commit (2,344 s), read SIGNOFF FAIL on two
stale records alone: the pending row for capacitance, under which nothing
failed any more, and runs/signoff.csv, which held trial 12's figures. The
run at commit 9624294, with both brought up to date, read SIGNOFF OPEN with
the same figures.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | sign-off bench on final 15, 00fce72 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | sign-off bench, 00fce72; model/check_model.py, 5f8177c |
| core_clk setup, with OCV | 12.8 ns, 0.38 ns uncertainty | func: -0.170 ns at the slow corner on 13 of 16,095 endpoints (TNS -0.932 ns), missed; +3.244 ns typical, +4.215 ns fast. shift: +12.726 ns slow, +15.911 typical, +17.222 fast | sign-off on final 15, 00fce72 |
| hold | 0.05 ns uncertainty | func: +0.326 ns slow, +0.144 typical, +0.063 fast; shift: +0.320 ns slow, +0.144 typical, +0.063 fast (scan inputs included) | sign-off on final 15, 00fce72 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | final, extracted: insertion 3.511 ns slow (missed), 2.033 typical, 1.420 fast; skew 0.702 ns slow (missed), 0.385 typical, 0.275 fast | flow/check_clock_tree.py on final 15, 00fce72 |
| pclk | a tree with a buffer at the pin | `clkbuf_16` at the pin, four leaves: insertion 0.667 ns slow, skew 0.005 ns | flow/check_clock_tree.py on final 15, 00fce72 |
| clock slew | 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin | sign-off clocks group passes (worst 123.69 ps typical); tree pins at most 0.476 ns slow with the flow's SPEF, while sign-off's extraction reads 0.526 ns on one trunk net (on the slew row) | sign-off and flow/check_clock_tree.py on final 15, 00fce72 |
| global routing | no overflow | no gcell over after the first route and the repair's routes; 4 gcells over by one track after the diodes | grt 15, 00fce72 |
| detailed routing, DRC | clean | router: 0 violations; sign-off drc, lvs and routing pass | final 15, 00fce72 |
| antennas | kit rule | 0 nets (63 after routing, cleared by two rounds of diodes; 1,721 diodes) | final 15, 00fce72 |
| electrical | Liberty and SDC limits | slew: 255 pins over 0.5 ns at the slow corner (worst 0.797 ns), 1 typical (0.549 ns), 0 fast, missed; capacitance: none over; port buffers pass | sign-off on final 15, 00fce72 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; sign-off sdc and constrained pass | sign-off on final 15, 00fce72 |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um) | flow/check_floorplan.py on place 15, 00fce72 |
| static IR drop | at most 3% per rail | VDD 0.346% (6.23 mV), VSS 0.343% (6.17 mV), with the supplies fed at both ends of every met5 strap; 114.78 mW | sign-off ir on final 15, 00fce72 |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops; a shift through every chain of the final netlist passed (8 chains, 486 s) | flow/scan_shift_sim.py on final 15, 00fce72 |
| macros | eight 256x32 | eight, sign-off macros group passes | sign-off on final 15, 00fce72 |
| size | about 37,000 cells (estimate) | 105,340 cells after synthesis at `BM_LANES` = 32; the gap is in runs/synth_lanes.rst | sign-off size on final 15, 00fce72 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | sign-off coverage and mutants pass | sign-off on final 15, 00fce72 |

## What is closed and what is open

Closed on trial 15's routed layout: placement of the south band by units
(global placement converged in every area), global routing without overflow
before the diodes, repair on global-route parasitics before detailed
routing, the ``core_clk`` and ``pclk`` trees (built whole by
flow/clock_trunk.tcl, clock-pin slew within 150 ps at the typical corner),
hold in both modes at every corner, antennas, capacitance, the supply feed
at the strap ends with its IR check, and the sign-off groups listed as
passing in runs/trial_15.rst, and the hand-off views with their read-back
checks (`make check-views` on final 15 passed every check in 616 s).

Open, each with its row in signoff/pending where sign-off judges it:

- Setup at the slow corner: -0.170 ns on 13 endpoints (TNS -0.932 ns). The
  worst path runs from the broadcast control `u_trellis/step_phase[1]`
  through 15 buffer stages to a lane beyond the ACS, and its launching
  clock arrives 0.50 ns after the capturing one. Trial 12's figure was
  -0.160 ns on one endpoint. Routed repair rounds made setup worse on trial
  12 in every form (runs/eco_12.rst), and the one round tried on trial 15
  (eco 15: repair_design and sizing, 45 cells and 124 nets) ended its
  detailed route with 983 violations (runs/trial_15.rst), so the flow keeps
  no round (`CPMD_ECO_ROUNDS` = 0).
- Slew: 255 pins over 0.5 ns at the slow corner on 60 nets, worst 0.797 ns,
  45 of them at most 0.54 ns; 38 lie in or beside the ACS's area, the most
  used in global routing, 12 cross the lower macro row (all 26 of trial
  12's did), three are scan outputs whose last buffers stand 1.3 to 1.5 mm
  from their pins, and one is a clock trunk net (0.526 ns with sign-off's
  extraction); the groups overlap. One pin at the typical corner
  (`scan_out[0]`, 0.549 ns).
- `core_clk` insertion (3.511 ns against 3.5 ns) and skew (0.702 ns against
  0.6 ns) at the slow corner on the final layout, the best insertion of
  the trees built to the budget (trial 8's three trees: 5.554, 4.659 and
  5.029 ns; trial 12: 3.626 ns and 0.666 ns). The trunk spans 3.5 mm from
  the pin at the south-west corner to the far end of the south band, and
  on the latest path balancing chains take 1.00 ns and the tap, gate and
  leaf stages 1.10 ns below it (specification, section Clock trees). The balancing
  is set from placement estimates (skew 0.253 ns at the tree stage); on
  the final layout the channel's branch reads 2.809 to 3.174 ns (3.123 to
  3.407 ns at global route) and the ACS's leaves up to 3.511 ns.
- `make signoff` from a clean checkout has not been run since trial 13
  (commit a893ff8, 2 h 55 min to its clock check, then SIGNOFF FAIL). The
  global route stage is not repeatable run to run: from a clock-tree
  database equal to trial 12's, trial 13's global route read -1.147 ns of
  setup where trial 12's read -0.186 ns.
- The cell count is 2.8 times the planned estimate. Six mutants survive the
  default draw, each with its reason in runs/mutants.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after checking the
tools. It regenerates the test cases and compares them with the committed
ones, runs `signoff` on the lock, the design, the bench, coverage and
mutants, runs the bench at 64 lanes and the four-state simulation after
reset, takes the flow through placement, checks the placed floorplan and
scan targets (flow/check_floorplan.py), and runs `signoff --early` on the
placed database. A run from a fresh clone with an empty HOME took 1,991 s
(33 minutes) at commit 026203f (and 2,188 s at 00fce72, beside a sign-off
run).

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
| `make gds` | detailed routing with antenna repair, fill cells, the routed ECO's extraction at both corners and its report (flow/eco.tcl; no repair round), the final database, GDS and the routed picture |
| `make views` | the hand-off views (GDS, abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode); `make check-views` reads each back |
| `make check-clock-tree-final` | insertion, skew and clock slew on the final database with its extracted SPEF |
| `make reset-x` | four-state simulation after reset (Icarus) |
| `make scan-shift` | shift through every scan chain of the final netlist (Icarus) |
| `make signoff` | everything from a clean checkout, the project's own checks (with `-k`), then `signoff run`; fails if any of them failed |

Builds go to build/, which is best made a link to a scratch folder. Nothing
under build/ is committed. Every target that follows `gds` merges the GDS
again and copies it over the final one (the flow's `check-klayout`
prerequisite is always out of date), so run the own checks and
`signoff run` one after the other, as `make signoff` does, never side by
side.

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
