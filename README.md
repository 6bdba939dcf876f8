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

The picture is final 18c, the signed-off block: trial 15's routed layout
after five repair rounds (met2 to met4 wires of the top level, drawn by
flow/layout_picture.py): SRAMs in two rows along the north edge, the
channel between them, and the south band laid out by units (correlators at
the sides, lanes round the ACS in the middle, APB at the south-west
corner).

**The block reads SIGNOFF PASS.** `signoff run signoff/cpmd.toml` on final
18c, from a work tree of commit fcf7a7a with signoff/pending empty as commit
57d2827 holds it, read `SIGNOFF PASS cpmd: 30 passed` in 3,161 s
(runs/eco_18.rst). Final 18c is trial 15's routed layout (runs/trial_15.rst;
the flow of commit 00fce72 from the floorplan on) taken through five rounds
of the routed ECO, flow/eco.tcl, with the settings that flow/config.mk
holds, each round run on a copy of the previous round's build: the first
(final 16) balanced the core_clk tree again on the round's extraction and
routed every net again; the second (final 16g) repaired slew and
capacitance and routed the changed nets alone; the third (final 18) put the
trunk inverter `clock_trunk_1` on a clkinv_16, routed the clock trunk nets
again on the guides they had, and buffered a long reset net halfway; the
fourth (final 18b) buffered one more long net; the fifth (final 18c) put
the tap buffer `clock_tap_91` on a buf_8, which brought the core_clk skew
to 0.567 ns. The project's own checks pass on it: clock tree (insertion
3.297 ns, skew 0.567 ns at the slow corner), scan shift of all eight
chains, supply feed points, and the twelve hand-off views with their
read-back checks. `make signoff` from a clean checkout has not yet run
whole (see below).

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.
"Final 18c" is the database that eco 18c made from final 18b with the flow
of commit fcf7a7a; final 18b and final 18 came from final 16g by eco 18b
and 18 with the flow of commit 91815cd (runs/eco_18.rst); final 16g came
from final 16 with the flow of commit 54aa595, and final 16 from trial
15's routed layout with the flow of commit a3737be (runs/eco_16.rst).
flow/config.mk holds the five rounds. "Sign-off on final 18c" is the run
named above.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | sign-off bench on final 18c, fcf7a7a |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | sign-off bench, 00fce72; model/check_model.py, 5f8177c |
| core_clk setup, with OCV | 12.8 ns, 0.38 ns uncertainty | func: +0.138 ns slow (TNS 0), +3.176 typical, +4.175 fast. shift: +12.442 ns slow, +15.738 typical, +17.097 fast | sign-off on final 18c, fcf7a7a |
| hold | 0.05 ns uncertainty | func: +0.336 ns slow, +0.139 typical, +0.051 fast; shift: +0.330 ns slow, +0.139 typical, +0.051 fast (scan inputs included) | sign-off on final 18c, fcf7a7a |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | final, extracted: insertion 3.297 ns slow, 1.865 typical, 1.293 fast; skew 0.567 ns slow, 0.269 typical, 0.167 fast; SRAM clock pins 2.886 to 3.130 ns slow | flow/check_clock_tree.py on final 18c, fcf7a7a |
| pclk | a tree with a buffer at the pin | `clkbuf_16` at the pin, four leaves: insertion 0.671 ns slow, skew 0.008 ns | flow/check_clock_tree.py on final 18c, fcf7a7a |
| clock slew | 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin | sign-off clocks group passes (worst 120.25 ps typical); the own check's tree slew passes (worst 0.433 ns slow, `clock_trunk_1_2_2/A`) | sign-off and flow/check_clock_tree.py on final 18c, fcf7a7a |
| global routing | no overflow | trial 15: no gcell over after the first route and the repair's routes, 4 gcells over by one track after the diodes; eco 16b's full global route: none over | grt 15, 00fce72; eco 16b, a3737be |
| detailed routing, DRC | clean | router: 0 violations; sign-off drc, lvs and routing pass | final 18c, fcf7a7a |
| antennas | kit rule | 0 nets (2,258 diodes; the rounds' reroutes left none over after their diode passes) | sign-off on final 18c, fcf7a7a |
| electrical | Liberty and SDC limits | no pin over at any corner: worst slew 0.4988 ns slow, 0.319 typical, 0.233 fast; worst capacitance 24.52 of 27.56 fF; port buffers pass | sign-off on final 18c, fcf7a7a |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; sign-off sdc and constrained pass | sign-off on final 18c, fcf7a7a |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um) | flow/check_floorplan.py on place 15, 00fce72 |
| static IR drop | at most 3% per rail | VDD 0.345% (6.21 mV), VSS 0.341% (6.15 mV), with the supplies fed at both ends of every met5 strap; 114.70 mW | sign-off ir on final 18c, fcf7a7a |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops; a shift through every chain of the final netlist passed (8 chains, 855 s) | flow/scan_shift_sim.py on final 18c, fcf7a7a |
| macros | eight 256x32 | eight, sign-off macros group passes | sign-off on final 18c, fcf7a7a |
| size | about 37,000 cells (estimate) | 105,342 cells after synthesis at `BM_LANES` = 32 (101,130 logic cells, ceiling 111,000); the gap is in runs/synth_lanes.rst | sign-off size on final 18c, fcf7a7a |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | sign-off coverage (100% lines, 99.6% branches) and mutants (90%, control 85%) pass | sign-off on final 18c, fcf7a7a |

## What is closed and what is open

Closed on final 18c: placement of the south band by units (trial 15: global
placement converged in every area), global routing without overflow before
the diodes, repair on global-route parasitics before detailed routing, the
``core_clk`` and ``pclk`` trees (built whole by flow/clock_trunk.tcl,
balanced again on the routed parasitics by flow/clock_rebalance.tcl and
trimmed by two cell swaps in the routed rounds: insertion 3.297 ns and skew
0.567 ns at the slow corner, clock-pin slew within 150 ps at the typical
corner), setup and hold in both modes at every corner, slew, capacitance
and fanout at every corner, antennas, the supply feed at the strap ends
with its IR check, the routed ECO as a scripted stage that completes on the
final database, every sign-off group (SIGNOFF PASS, signoff/pending empty),
and the hand-off views, written from final 18c and read back (`make
check-views`: 12 of 12 checks, 903 s).

Open:

- `make signoff` from a clean checkout has not run whole (runs/clean_1.rst).
  Its route stage (synthesis to detailed route with its diodes, about 3 h
  10 min) ran in a clean clone of commit 35aebe8, whose stage inputs equal
  those of this commit; its final stage, the five ECO rounds, then the own
  checks and sign-off, run in that clone from commit fcf7a7a. The route
  stage is not repeatable run to run: the clean clone's global route read
  setup +0.105 ns and no overflow where trial 15's read -0.050 ns and 4
  gcells, so its rounds start from another layout than final 18c's. Rounds
  1 to 3 have finished (10,588, 5,438 and 9,664 s; after round 3, on the
  round's own extraction: setup +0.111 ns at the slow corner, TNS 0, hold
  +0.057 ns at the fast one, 3 pins over the slew limit, no antenna
  violation, core_clk skew 0.585 ns and insertion 3.427 ns at the slow
  corner on the round's SPEF). The stage went on after its first round
  when started again (flow/eco_state.tcl), and goes on after its last
  finished round when it is next started.
- Release 1.0 waits for that run and its sign-off.
- The cell count is 2.8 times the planned estimate. Six mutants survive the
  default draw, each with its reason in runs/mutants.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after checking the
tools. It regenerates the test cases and compares them with the committed
ones, checks the routed ECO's resumption (flow/test_eco_state.tcl), runs `signoff` on the lock, the design, the bench, coverage and
mutants, runs the bench at 64 lanes and the four-state simulation after
reset, takes the flow through placement, checks the placed floorplan and
scan targets (flow/check_floorplan.py), and runs `signoff --early` on the
placed database. A run from a fresh clone with an empty HOME passed in
2,740 s (46 minutes) at commit fdb898d, beside the clean-checkout
`make signoff` at low priority; alone it took 1,991 s at commit 026203f.

| command | what it does |
|---|---|
| `make model` | runs the reference model's checks (model/check_model.py) |
| `make cases` | writes tests/cases from the floating-point modulator and the model |
| `make check-eco-state` | the routed ECO's resumption after its last finished round, on scratch files (flow/test_eco_state.tcl) |
| `make bench` | `signoff` lock, design, bench, coverage and mutants |
| `make bench-lanes64` | the twelve bench runs with `BM_LANES` = 64 (tb/run_bench.py) |
| `make place` | macro set, synthesis, floorplan, power grid and placement, with a picture |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff --early` on the placed database |
| `make check-clock-tree` | clock tree, then insertion, skew and clock slew at both corners and modes |
| `make grt` | global routing with the congestion picture |
| `make gds` | detailed routing with antenna repair, fill cells, the routed ECO (flow/eco.tcl: extraction at both corners, five rounds of repair and routing as runs/eco_16.rst and runs/eco_18.rst give them, resumed after the last finished round, and its report), the final database, GDS and the routed picture |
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
