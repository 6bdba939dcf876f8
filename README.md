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

The picture is final 16g, the routed block after two repair rounds on
trial 15's layout (met2 to met4 wires of the top level, drawn by
flow/layout_picture.py): SRAMs in two rows along the north
edge, the channel between them, and the south band laid out by units
(correlators at the sides, lanes round the ACS in the middle, APB at the
south-west corner).

**The block is not signed off.** Final 16g (runs/eco_16.rst) is trial 15's
routed layout (runs/trial_15.rst; the flow of commit 00fce72 from the
floorplan on) taken through two rounds of the routed ECO, flow/eco.tcl,
with the settings that flow/config.mk now holds. The first (final 16)
balanced the core_clk tree again on the round's extraction, repaired slew,
setup and hold, and routed every net again; the second repaired slew and
capacitance with buffers and sizing and routed the changed nets alone. It
is routed to GDS with no router violation and no antenna violation.
`signoff run signoff/cpmd.toml` on it, from a work tree of commit 54aa595
with the pending rows and record figures that this commit holds, reads
SIGNOFF OPEN (about 2,390 s): 28 groups pass, and slack and electrical are
open on the rows of signoff/pending. The open items are setup at the slow
corner (-0.147 ns on 14 endpoints of one ACS state) and slew (14 pins over
0.5 ns at the slow corner, none at the typical corner). The project's own
clock check passes: core_clk insertion 3.290 ns and skew 0.500 ns at the
slow corner. Against final 15 (-0.170 ns on 13 endpoints, 255 slew pins,
insertion 3.511 ns and skew 0.702 ns), final 16g closes insertion and skew
and cuts the slew misses to 14 pins; final 16, after the first round alone,
read -0.077 ns of setup with 203 slew pins and one SRAM output over its
capacitance limit.

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.
"Final 16g" is the database that eco 16g made from final 16 with the flow of
commit 54aa595, and final 16 the one that eco 16b made from trial 15's
routed layout with the flow of commit a3737be (runs/eco_16.rst);
flow/config.mk holds both rounds. "Sign-off on final 16g" is the run named
above.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | sign-off bench on final 16g, 54aa595 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | sign-off bench, 00fce72; model/check_model.py, 5f8177c |
| core_clk setup, with OCV | 12.8 ns, 0.38 ns uncertainty | func: -0.147 ns at the slow corner on 14 of 16,095 endpoints (TNS -1.546 ns), missed; +3.201 ns typical, +4.192 ns fast. shift: +12.689 ns slow, +15.881 typical, +17.201 fast | sign-off on final 16g, 54aa595 |
| hold | 0.05 ns uncertainty | func: +0.318 ns slow, +0.115 typical, +0.037 fast; shift: +0.349 ns slow, +0.115 typical, +0.037 fast (scan inputs included) | sign-off on final 16g, 54aa595 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | final, extracted: insertion 3.290 ns slow, 1.861 typical, 1.305 fast; skew 0.500 ns slow, 0.225 typical, 0.170 fast | flow/check_clock_tree.py on final 16g, 54aa595 |
| pclk | a tree with a buffer at the pin | `clkbuf_16` at the pin, four leaves: insertion 0.670 ns slow, skew 0.008 ns | flow/check_clock_tree.py on final 16g, 54aa595 |
| clock slew | 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin | sign-off clocks group passes (worst 120.25 ps typical); tree pins at most 0.465 ns slow with the flow's SPEF, while sign-off's extraction reads four pins of one trunk net at 0.507 to 0.516 ns (on the slew row) | sign-off and flow/check_clock_tree.py on final 16g, 54aa595 |
| global routing | no overflow | trial 15: no gcell over after the first route and the repair's routes, 4 gcells over by one track after the diodes; eco 16b's full global route: none over | grt 15, 00fce72; eco 16b, a3737be |
| detailed routing, DRC | clean | router: 0 violations; sign-off drc, lvs and routing pass | final 16g, 54aa595 |
| antennas | kit rule | 0 nets (2,258 diodes; 300 nets after eco 16b's route and 10 after eco 16g's, each cleared by diodes) | final 16g, 54aa595 |
| electrical | Liberty and SDC limits | slew: 14 pins over 0.5 ns at the slow corner (worst 0.649 ns), 0 typical, 0 fast, missed; capacitance: none over; port buffers pass | sign-off on final 16g, 54aa595 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; sign-off sdc and constrained pass | sign-off on final 16g, 54aa595 |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um) | flow/check_floorplan.py on place 15, 00fce72 |
| static IR drop | at most 3% per rail | VDD 0.345% (6.21 mV), VSS 0.341% (6.15 mV), with the supplies fed at both ends of every met5 strap; 114.70 mW | sign-off ir on final 16g, 54aa595 |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops; a shift through every chain of the final netlist passed (8 chains, 501 s) | flow/scan_shift_sim.py on final 16g, 54aa595 |
| macros | eight 256x32 | eight, sign-off macros group passes | sign-off on final 16g, 54aa595 |
| size | about 37,000 cells (estimate) | 105,340 cells after synthesis at `BM_LANES` = 32; the gap is in runs/synth_lanes.rst | sign-off size on final 16g, 54aa595 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | sign-off coverage and mutants pass | sign-off on final 16g, 54aa595 |

## What is closed and what is open

Closed on final 16g: placement of the south band by units (trial 15: global
placement converged in every area), global routing without overflow before
the diodes, repair on global-route parasitics before detailed routing, the
``core_clk`` and ``pclk`` trees (built whole by flow/clock_trunk.tcl and
balanced again on the routed parasitics by flow/clock_rebalance.tcl:
insertion 3.290 ns and skew 0.500 ns at the slow corner, clock-pin slew
within 150 ps at the typical corner), hold in both modes at every corner,
antennas, capacitance, slew at the typical and fast corners, the supply
feed at the strap ends with its IR check, the routed ECO as a scripted
stage that completes on the final database, and the sign-off groups listed
as passing in runs/eco_16.rst, and the hand-off views with their
read-back checks (`make check-views` on final 16g passed all 12 checks,
about 850 s).

Open, each with its row in signoff/pending where sign-off judges it:

- Setup at the slow corner: -0.147 ns on 14 endpoints (TNS -1.546 ns), the
  paths from one ACS state's `k5` register to its own metric registers
  (`g_destination[12]`). The first round closed final 15's worst path
  (the broadcast control `u_trellis/step_phase`) and left these paths at
  -0.077 ns (final 16); the second round's sizing read them met on its
  estimates, and their routed wires came out 0.07 ns slower. Routed rounds
  on trial 12 made setup worse in every form (runs/eco_12.rst).
- Slew: 14 pins over 0.5 ns at the slow corner (worst 0.649 ns): two reset
  fan-out nets, a diode, one of the second round's slew buffers, two ACS
  nets, and four pins of the clock trunk net `clock_trunk_1` (0.507 to
  0.516 ns), which the routed rounds leave alone.
- A third round on final 16g (runs/eco_17.rst) puts the trunk inverter
  `clock_trunk_1` on a clkinv_16, which rises as fast as it falls: on final
  16g's sign-off parasitics that took the slow corner's setup from -0.147
  to +0.017 ns and its four trunk loads under the slew limit
  (flow/swap_whatif.tcl). Eco 17 (flow 35aebe8) closed setup on the round's
  extraction (+0.117 ns) but its box guide drew the trunk net on met1 and
  met2 (0.74 ns of slew at its loads) and left three scan connections at
  -0.026 ns of hold at the fast corner; it was not taken to sign-off. Eco
  17b (flow 782bfc2) keeps clock nets on the global router's guides: on its
  own extraction setup reads +0.010 ns at the slow corner and hold +0.015
  ns at the fast one, and 6 pins are over the slew limit, five of them the
  trunk net, which the incremental global route sent on a 2,579 um detour
  (1,204 um on final 16g). Its sign-off run was started from a work tree of
  commit 782bfc2 with final 17b's predicted pending rows and record.
- `make signoff` from a clean checkout has not been run since trial 13
  (commit a893ff8, 2 h 55 min to its clock check, then SIGNOFF FAIL), and
  not with the two routed ECO rounds that flow/config.mk now holds: final
  16g ran its second round on a copy of final 16's database, and at 8
  threads beside a sign-off run, so the committed two-round stage is
  recorded but has not been run whole; flow/config.mk now holds a third
  round as well. The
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
placed database. A run from a fresh clone with an empty HOME passed in
2,666 s (44 minutes) at commit 6152248, beside two sign-off runs and a
routed ECO round; alone it took 1,991 s at commit 026203f.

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
| `make gds` | detailed routing with antenna repair, fill cells, the routed ECO (flow/eco.tcl: extraction at both corners, two rounds of repair and routing as runs/eco_16.rst gives them, and its report), the final database, GDS and the routed picture |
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
