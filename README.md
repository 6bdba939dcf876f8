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

The picture is final 17b, the routed block after three repair rounds on
trial 15's layout (met2 to met4 wires of the top level, drawn by
flow/layout_picture.py): SRAMs in two rows along the north
edge, the channel between them, and the south band laid out by units
(correlators at the sides, lanes round the ACS in the middle, APB at the
south-west corner).

**The block is not signed off.** Final 17b (runs/eco_17.rst) is trial 15's
routed layout (runs/trial_15.rst; the flow of commit 00fce72 from the
floorplan on) taken through three rounds of the routed ECO, flow/eco.tcl,
with the settings that flow/config.mk now holds. The first (final 16)
balanced the core_clk tree again on the round's extraction, repaired slew,
setup and hold, and routed every net again; the second (final 16g)
repaired slew and capacitance with buffers and sizing and routed the
changed nets alone; the third (final 17b) put the trunk inverter
`clock_trunk_1` on a clkinv_16, which rises as fast as it falls, and
repaired setup with a 0.1 ns margin and hold with 0.05 ns. It is routed to
GDS with no router violation and no antenna violation. `signoff run
signoff/cpmd.toml` on it, from a work tree of commit 782bfc2 with the
pending row and record figures that this commit holds, reads
SIGNOFF OPEN in 2,728 s: 29 groups pass, and
electrical is open on the slew row of signoff/pending. Setup and hold are met at every corner and mode (setup
+0.010 ns at the slow corner, hold +0.015 ns at the fast one). The open
item is slew: 6 pins over 0.5 ns at the slow corner, none at the typical
and fast corners; five are the trunk net `clock_trunk_1_net`, which the
third round's incremental global route sent on a 2,579 um detour (1,204
um before), and one is a reset fan-out pin (0.525 ns). The project's own
clock check reads core_clk insertion 3.314 ns and skew 0.522 ns at the
slow corner, within their limits, and fails its tree-slew item on the same
trunk pins (0.561 ns with the flow's SPEF). Against final 16g (-0.147 ns
on 14 endpoints, 14 slew pins), final 17b closes setup and halves the slew
misses.

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.
"Final 17b" is the database that eco 17b made from final 16g with the flow
of commit 782bfc2 (runs/eco_17.rst); final 16g is the one that eco 16g
made from final 16 with the flow of commit 54aa595, and final 16 the one
that eco 16b made from trial 15's routed layout with the flow of commit
a3737be (runs/eco_16.rst); flow/config.mk holds the three rounds.
"Sign-off on final 17b" is the run named above.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | sign-off bench on final 17b, 782bfc2 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | sign-off bench, 00fce72; model/check_model.py, 5f8177c |
| core_clk setup, with OCV | 12.8 ns, 0.38 ns uncertainty | func: +0.010 ns slow (TNS 0), +3.231 typical, +4.213 fast. shift: +12.195 ns slow, +15.600 typical, +16.999 fast | sign-off on final 17b, 782bfc2 |
| hold | 0.05 ns uncertainty | func: +0.269 ns slow, +0.072 typical, +0.015 fast; shift: +0.269 ns slow, +0.072 typical, +0.015 fast (scan inputs included) | sign-off on final 17b, 782bfc2 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | final, extracted: insertion 3.314 ns slow, 1.907 typical, 1.351 fast; skew 0.522 ns slow, 0.269 typical, 0.215 fast | flow/check_clock_tree.py on final 17b, 782bfc2 |
| pclk | a tree with a buffer at the pin | `clkbuf_16` at the pin, four leaves: insertion 0.671 ns slow, skew 0.008 ns | flow/check_clock_tree.py on final 17b, 782bfc2 |
| clock slew | 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin | sign-off clocks group passes (worst 120.25 ps typical); the own check's tree slew fails at the slow corner: five pins of the trunk net `clock_trunk_1_net` at up to 0.561 ns with the flow's SPEF (sign-off: 0.648 ns, on the slew row) | sign-off and flow/check_clock_tree.py on final 17b, 782bfc2 |
| global routing | no overflow | trial 15: no gcell over after the first route and the repair's routes, 4 gcells over by one track after the diodes; eco 16b's full global route: none over | grt 15, 00fce72; eco 16b, a3737be |
| detailed routing, DRC | clean | router: 0 violations; sign-off drc, lvs and routing pass | final 17b, 782bfc2 |
| antennas | kit rule | 0 nets (2,258 diodes; 300 nets after eco 16b's route and 10 after eco 16g's, each cleared by diodes; none after eco 17b's) | final 17b, 782bfc2 |
| electrical | Liberty and SDC limits | slew: 6 pins over 0.5 ns at the slow corner (worst 0.648 ns), 0 typical, 0 fast, missed; capacitance: none over; port buffers pass | sign-off on final 17b, 782bfc2 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; sign-off sdc and constrained pass | sign-off on final 17b, 782bfc2 |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um) | flow/check_floorplan.py on place 15, 00fce72 |
| static IR drop | at most 3% per rail | VDD 0.35% (6.22 mV), VSS 0.34% (6.15 mV), with the supplies fed at both ends of every met5 strap; 114.75 mW | sign-off ir on final 17b, 782bfc2 |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops; a shift through every chain of the final netlist passed (8 chains, 682 s) | flow/scan_shift_sim.py on final 17b, 782bfc2 |
| macros | eight 256x32 | eight, sign-off macros group passes | sign-off on final 17b, 782bfc2 |
| size | about 37,000 cells (estimate) | 105,340 cells after synthesis at `BM_LANES` = 32; the gap is in runs/synth_lanes.rst | sign-off size on final 17b, 782bfc2 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | sign-off coverage and mutants pass | sign-off on final 17b, 782bfc2 |

## What is closed and what is open

Closed on final 17b: placement of the south band by units (trial 15: global
placement converged in every area), global routing without overflow before
the diodes, repair on global-route parasitics before detailed routing, the
``core_clk`` and ``pclk`` trees (built whole by flow/clock_trunk.tcl and
balanced again on the routed parasitics by flow/clock_rebalance.tcl:
insertion 3.314 ns and skew 0.522 ns at the slow corner, clock-pin slew
within 150 ps at the typical corner), setup and hold in both modes at
every corner, antennas, capacitance, slew at the typical and fast corners,
the supply feed at the strap ends with its IR check, the routed ECO as a
scripted stage that completes on the final database, and the sign-off
groups listed as passing in runs/eco_17.rst. The hand-off views were
written and read back from final 16g (`make check-views` passed all 12
checks, about 850 s); they have not been written from final 17b.

Open, each with its row in signoff/pending where sign-off judges it:

- Slew: 6 pins over 0.5 ns at the slow corner (worst 0.648 ns). Five are
  the driver and four loads of the trunk net `clock_trunk_1_net`: the third
  round's swap changed its driver, the net lost its wire, and the
  incremental global route, which counts every kept wire against its
  capacity, sent it round on 2,579 um of met3 and met4 (1,204 um on final
  16g). Eco 17 had given it a box guide, and the router drew it on met1
  and met2 (0.74 ns); the box guides now pass by clock nets. The sixth is
  `fanout_tree_rst_n_0_14142/A` (0.525 ns). The own clock check fails its
  tree-slew item on the same trunk pins. A next round would route the
  trunk net on a guide along final 16g's path.
- `make signoff` from a clean checkout has not been run whole since trial
  13 (commit a893ff8, 2 h 55 min to its clock check, then SIGNOFF FAIL),
  and not with the three routed ECO rounds that flow/config.mk now holds:
  each of finals 16g and 17b ran its round on a copy of the previous
  final's database, at 8 threads beside other runs. A clean checkout of
  commit 35aebe8 ran `make signoff` through the route stage (synthesis to
  detailed route with its diodes, about 3 h 10 min beside eco 17 and 17b) and was
  stopped as its final stage began. The global route stage is not
  repeatable run to run: from a clock-tree database equal to trial 12's,
  trial 13's global route read -1.147 ns of setup where trial 12's read
  -0.186 ns.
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
| `make gds` | detailed routing with antenna repair, fill cells, the routed ECO (flow/eco.tcl: extraction at both corners, three rounds of repair and routing as runs/eco_16.rst and runs/eco_17.rst give them, and its report), the final database, GDS and the routed picture |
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
