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

The picture is the routed block of trial 12 (met2 to met4 wires of the top
level): SRAMs in two rows along the north edge, the channel between them,
and the south band laid out by units (correlators at the sides, lanes
round the ACS in the middle, APB at the south-west corner).

**The block is not signed off.** Trial 12 (the flow of commit b806087, RTL
of cecbb38) is routed to GDS with no router violation and no antenna
violation. `signoff run signoff/cpmd.toml` on it (commit 3c12b7a,
2,346 s) reads SIGNOFF OPEN: 28 groups pass, and slack and
electrical are open on the rows of signoff/pending. The open items are
few:
setup at the slow corner on one endpoint, slew on nets of the history unit
that cross the SRAM row, and one SRAM output's capacitance. The project's
own clock check misses insertion and skew at the slow corner. The record
is runs/trial_12.rst. Four forms of a routed repair round on trial 12's
database (runs/eco_12.rst) each made setup worse, and the flow keeps none;
a run from a clean checkout (trial 13, runs/trial_13.rst) gave a worse
result than trial 12, since the flow's later stages do not repeat exactly.
Trial 14 (runs/trial_14.rst) takes the snapshot multiplexer out of the
channel, which halves the nets that cross the lower SRAM row and cut the
placement's setup miss from -1.672 to -0.589 ns; it was stopped at global
route, where the repair took three hours and left 122 gcells over capacity
in correlator 0's area, so the figures below stay trial 12's.

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.
"Final 12" is trial 12's final database (commit b806087); its sign-off run
used the pending list of commit 9aae29f and took 2,231 s (SIGNOFF FAIL on
the record group alone, whose file then held trial 8's figures); the run on
commit 3c12b7a read SIGNOFF OPEN with the same figures.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | sign-off bench on final 12, b806087 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | sign-off bench, b806087; model/check_model.py, 5f8177c |
| core_clk setup, with OCV | 12.8 ns, 0.38 ns uncertainty | func: -0.160 ns at the slow corner on one of 16,100 endpoints (TNS -0.160 ns), missed; +3.424 ns typical, +4.336 ns fast. shift: +12.424 ns slow, +15.750 typical, +17.132 fast | sign-off on final 12, b806087 |
| hold | 0.05 ns uncertainty | func: +0.215 ns slow, +0.101 typical, +0.054 fast; shift: +0.215 ns slow, +0.101 typical, +0.053 fast (scan inputs included) | sign-off on final 12, b806087 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | final, extracted: insertion 3.626 ns slow (missed), 2.086 typical, 1.453 fast; skew 0.666 ns slow (missed), 0.371 typical, 0.259 fast | flow/check_clock_tree.py on final 12, b806087 |
| pclk | a tree with a buffer at the pin | `clkbuf_16` at the pin, four leaves: insertion 0.672 ns slow, skew 0.011 ns | flow/check_clock_tree.py on final 12, b806087 |
| clock slew | 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin | sign-off clocks group passes; register clock pins at most 0.120 ns typical; tree pins at most 0.486 ns slow | sign-off and flow/check_clock_tree.py on final 12, b806087 |
| global routing | no overflow | no gcell over after the first route; one gcell listed after the incremental routes of the repair | grt 12, 66f1b50 |
| detailed routing, DRC | clean | router: 0 violations after 19 iterations; sign-off drc, lvs and routing pass | route 12, 66f1b50; sign-off on final 12, b806087 |
| antennas | kit rule | 0 nets (79 after routing, cleared by three rounds of diodes) | route 12, 66f1b50; sign-off on final 12, b806087 |
| electrical | Liberty and SDC limits | slew: 684 pins over 0.5 ns at the slow corner (worst 1.599 ns), 51 typical, 23 fast, missed; capacitance: one SRAM output pin at 29.65 fF against 27.56 fF (slow and typical), missed; port buffers pass | sign-off on final 12, b806087 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; sign-off sdc and constrained pass | sign-off on final 12, b806087 |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um) | check_floorplan in CI, 3be2db2 |
| static IR drop | at most 3% per rail | VDD 0.349% (6.28 mV), VSS 0.349% (6.29 mV), with the supplies fed at both ends of every met5 strap; 116 mW | sign-off ir on final 12, b806087 |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops; a shift through every chain of the final netlist passed (8 chains, 434 s) | flow/scan_shift_sim.py on final 12, 66f1b50 |
| macros | eight 256x32 | eight, sign-off macros group passes | sign-off on final 12, b806087 |
| size | about 37,000 cells (estimate) | 105,350 cells after synthesis at `BM_LANES` = 32; the gap is in runs/synth_lanes.rst | synth, cecbb38 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | sign-off coverage and mutants pass | sign-off on final 12, b806087 |

## What is closed and what is open

Closed on trial 12's routed layout: placement of the south band by units,
global routing without overflow, repair on global-route parasitics before
detailed routing, the ``core_clk`` and ``pclk`` trees (built whole by
flow/clock_trunk.tcl, clock-pin slew within 150 ps at the typical corner),
hold in both modes at every corner (the flow SDC keeps the hold checks from
the scan inputs), antennas, the supply feed at the strap ends with its IR
check, the hand-off views with their read-back checks, and the sign-off
groups listed as passing in runs/trial_12.rst.

Open, each with its row in signoff/pending where sign-off judges it:

- Setup at the slow corner: -0.160 ns on one endpoint, from
  `u_input/symbol_count[1]` to `u_registers/core_rdata[17]` (trial 12).
  Routed repair rounds (flow/eco.tcl, runs/eco_12.rst) made it worse in
  every form: -2.831 ns with the margins of the repair at global route,
  -0.566 ns without them, -0.265 ns with sizing alone. Each net that a
  round routes again, and the router's moves of its neighbours, find
  detours round the SRAM row, and the ACS states carry up to 0.82 ns of
  clock skew between their own registers. The flow keeps no round
  (`CPMD_ECO_ROUNDS` = 0); its final stage extracts with the kit's maximum
  and minimum rules, which read trial 12 as sign-off does.
- Slew: 684 pins over 0.5 ns at the slow corner, worst 1.599 ns, on 26
  nets that cross the lower SRAM row. Two causes add up
  (runs/trial_14.rst): repair_design buffers along Steiner trees that run
  over the SRAMs, and a buffer that lands on one is legalized up to 560 um
  from its net (187 buffers stand more than 200 um outside their nets);
  and the snapshot multiplexer stood in the channel, so its 240 input bits
  crossed the row (264 of the 380 crossing nets), more than the gaps carry,
  and global routing sent them round other gaps. Since commit 61f29fb the
  multiplexer stays with its registers in the south band (179 crossing nets
  at placement), and flow/gap_buffers.tcl can move stray buffers back and
  buffer the crossing nets at the gaps' mouths (`CPMD_GRT_REPAIR`, off).
  Trial 14, the first trial with the new placement, was stopped at global
  route (runs/trial_14.rst).
- Capacitance: one SRAM output (`u_history/u_snapshot_ram` `dout0[8]`,
  29.65 fF against 27.56 fF at the slow corner). A buffer at the pin cures
  it (eco 12c and 12d), but those rounds lost setup elsewhere.
- `core_clk` insertion (3.626 ns against 3.5 ns) and skew (0.666 ns against
  0.6 ns) at the slow corner on the final layout. This is the fourth tree
  built to the budget (trial 8's three trees: 5.554, 4.659 and 5.029 ns;
  tree 10c: 3.978 ns and 0.943 ns at global route). The trunk spans 3.5 mm
  from the pin at the south-west corner to the far end of the south band,
  and the tap, gate and leaf stages take about 1.4 ns below it. The
  balancing is set from placement estimates, and routing moved the
  channel's branch 0.3 ns earlier. Trial 13 read 3.602 ns and 0.619 ns.
- `make signoff` from a clean checkout (trial 13, commit a893ff8) took
  2 h 55 min to its clock check, which failed on the miss above and
  stopped it; the other own checks then passed in 961 s with `make -k`,
  and the sign-off run read SIGNOFF FAIL (2,305 s): setup -1.546 ns and
  slew 623 pins at the slow corner on the pending rows, and the record
  group failed, since runs/signoff.csv holds trial 12's figures. The
  Makefile now runs the own checks with `-k` and the sign-off run after
  them. The global route stage is not
  repeatable run to run: from a clock-tree database equal to trial 12's
  in every cell, place and connection, trial 13's global route read
  -1.147 ns of setup where trial 12's read -0.186 ns.
- The cell count is 2.8 times the planned estimate. Six mutants survive the
  default draw, each with its reason in runs/mutants.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after checking the
tools. It regenerates the test cases and compares them with the committed
ones, runs `signoff` on the lock, the design, the bench, coverage and
mutants, runs the bench at 64 lanes and the four-state simulation after
reset, takes the flow through placement, checks the placed floorplan and
scan targets (flow/check_floorplan.py), and runs `signoff --early` on the
placed database. A run from a fresh clone with an empty HOME took 1,928 s
(32 minutes) at commit 61f29fb, on a machine that was running two global
route stages beside it.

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
