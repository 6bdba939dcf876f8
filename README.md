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

The picture is release 1.1, the delivered block (met2 to met4 wires of
the top level, drawn by flow/layout_picture.py): SRAMs in two rows along
the north edge, the channel between them, and the south band laid out by
units (correlators at the sides, lanes round the ACS in the middle, APB at
the south-west corner).

Release 1.1 is the RTL frozen at commit cecbb38 with ECO 1, which mends
how register accesses meet a reset of the other clock domain. The frozen
RTL, SDC and flow stay as they are, so make still builds the base database
first. ECO 1's changes to the RTL, testbench and SDC are patches in eco/eco1
that make applies to copies under build/eco1. eco/eco1/eco.tcl then changes
the base's final database: it ties the reset and set pins of 49 flops high
with `conb_1` cells, splits one reset net with a buffer at its loads, and
routes the changed nets, with the clock trunk and tap nets routed again on
their kept guides before each detailed route, the antenna repair's too. The
held crossing data and both reset flags lose their reset, and `presetn`
gets a 6.4 ns bound to the core's flag. Release 1.1's database was made by
the script of commit f49ea81, which met no antenna violation on it and
differs from the current one only in the routes after the antenna repair.

**Release 1.1 is the delivered design, and it is not signed off.** No run
of `make signoff` from a clean checkout has passed: one (commit 2547756)
failed with global router error GRT-0183 in the base's final stage, before
ECO 1, and two of commit aeaa2fc on other machines failed in ECO 1 with 400
routing violations after its antenna repair's route. These misses stand in
signoff/pending. The SIGNOFF PASS quoted in this README is that of the
database built by three separate runs, all from committed files:

1. Rebuild 2, the flow of commit 39a54af (whose stage inputs are release
   1.0's) from an empty build folder. Its final stage was stopped in its
   third round and resumed after the second in a later session.
2. `make eco1-gds` at commit f49ea81 on rebuild 2's final database, then the
   own checks of `make eco1-signoff` on the result, all passing.
3. `signoff run signoff/cpmd_eco1.toml -j 6 --record` and `signoff run
   signoff/cpmd_eco1.toml --release -j 6` on that build at commit f49ea81,
   which read `SIGNOFF PASS cpmd_eco1: 30 passed` and `SIGNOFF PASS
   cpmd_eco1: 31 passed`.

The record is runs/eco1.rst, section Release 1.1. Since commit 2547756,
`make signoff` takes this whole path in one run: the base, ECO 1, its own
checks and hand-off views, and `signoff run signoff/cpmd_eco1.toml`. The
run of that commit from a fresh clone is recorded in runs/clean_2.rst.

Release 1.0 (commit a92b458) is the frozen design without ECO 1. One run
of what was then `make signoff` (now `make base-signoff`) from a clean
checkout read SIGNOFF PASS on it, but its register accesses have the
reset-crossing faults that ECO 1 mends. runs/clean_1.rst holds that run and
release 1.0's figures against the targets, and runs/eco1.rst the faults.

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test, and are made as patches in
eco/ (ECO 1: `make eco1-rtl`).

## Targets

Every figure is release 1.1's. "Release 1.1 sign-off" is `signoff run
signoff/cpmd_eco1.toml --release -j 6` at commit f49ea81 on rebuild 2 with
ECO 1 (runs/eco1.rst, section Release 1.1). "Own check" is the project's
script as `make eco1-signoff` ran it on that build at f49ea81. Other runs
are named in runs/runs.rst.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | release 1.1 sign-off bench, f49ea81 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | release 1.1 sign-off bench, f49ea81; model/check_model.py, 5f8177c |
| core_clk setup, with OCV | 12.8 ns, 0.38 ns uncertainty | func: +0.075 ns slow (TNS 0), +3.187 typical, +4.182 fast. shift: +12.451 ns slow, +15.761 typical, +17.117 fast | release 1.1 sign-off, f49ea81 |
| hold | 0.05 ns uncertainty | func: +0.338 ns slow, +0.142 typical, +0.056 fast; shift: +0.330 ns slow, +0.142 typical, +0.056 fast (scan inputs included) | release 1.1 sign-off, f49ea81 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | final, extracted: insertion 3.294 ns slow, 1.886 typical, 1.311 fast; skew 0.573 ns slow, 0.300 typical, 0.196 fast; SRAM clock pins 2.882 to 3.127 ns slow | own check flow/check_clock_tree.py, f49ea81 |
| pclk | a tree with a buffer at the pin | `clkbuf_16` at the pin, four leaves: insertion 0.670 ns slow, skew 0.007 ns | own check flow/check_clock_tree.py, f49ea81 |
| clock slew | 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin | sign-off clocks group passes (worst 123.7 ps typical, 0 of 7,354 pins over); the own check's tree slew passes (worst 0.450 ns slow, `clock_trunk_1_2_2/A`) | release 1.1 sign-off and own check, f49ea81 |
| global routing | no overflow | rebuild 2's global route: no gcell over capacity (2 over after the antenna diodes, before detailed routing) | rebuild 2 grt, 39a54af |
| detailed routing, DRC | clean | router: 0 violations after every round of rebuild 2's final stage and after ECO 1 (one pass); sign-off drc, lvs and routing pass | rebuild 2, 39a54af; release 1.1 sign-off, f49ea81 |
| antennas | kit rule | 0 nets (2,356 diodes) | release 1.1 sign-off, f49ea81 |
| electrical | Liberty and SDC limits | no pin over at any corner: worst slew 0.4936 ns slow, 0.3229 typical, 0.2403 fast; worst capacitance 24.61 of 27.56 fF; port buffers pass | release 1.1 sign-off, f49ea81 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; sign-off sdc and constrained pass | release 1.1 sign-off, f49ea81 |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um); own check passes on rebuild 2's placement | own check flow/check_floorplan.py, f49ea81 |
| static IR drop | at most 3% per rail | VDD 0.346% (6.23 mV), VSS 0.343% (6.17 mV), with the supplies fed at both ends of every met5 strap; 114.73 mW | release 1.1 sign-off ir, f49ea81 |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops (7,353, every flop); a shift through every chain of the final netlist passed (8 chains, 620 s) | own check flow/scan_shift_sim.py, f49ea81 |
| macros | eight 256x32 | eight, sign-off macros group passes | release 1.1 sign-off, f49ea81 |
| size | about 37,000 cells (estimate) | 105,210 cells after synthesis of the ECO 1 RTL at `BM_LANES` = 32 (101,003 logic cells, ceiling 111,000); the gap is in runs/synth_lanes.rst | release 1.1 sign-off size, f49ea81 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | sign-off coverage (100% lines, 99.63% branches) and mutants (90%, control 85%) pass | release 1.1 sign-off, f49ea81 |
| resets and accesses | interface description, Where requests meet | bench test `reset_crossings` passes (the frozen RTL fails it); the `presetn` bound to the core's flag holds with +5.331 ns at the slow corner and +6.087 ns at the fast one | release 1.1 sign-off bench, f49ea81; ECO 1 timing report of `make eco1-gds`, f49ea81 |

## What is closed and what is open

Closed on release 1.1: placement of the south band by units, global routing
without overflow, repair on global-route parasitics before detailed
routing, the `core_clk` and `pclk` trees (built whole by
flow/clock_trunk.tcl, balanced again on the routed parasitics by
flow/clock_rebalance.tcl and trimmed in the final stage's rounds, with
insertion 3.294 ns and skew 0.573 ns at the slow corner and clock-pin slew
within 150 ps at the typical corner), setup and hold in both modes at every
corner, slew, capacitance and fanout at every corner, antennas, the supply
feed at the strap ends with its IR check, the final stage's routed ECO
rounds, which resume after the last finished round, ECO 1 as a scripted
stage on the final database, the reset crossings (bench test
`reset_crossings`), every sign-off group of signoff/cpmd_eco1.toml on the
database of the three runs above (SIGNOFF PASS, also with `--release`),
every own check, and the hand-off views written from the release database
and read back (`make eco1-check-views`: 12 of 12 checks).

Open:

- Release 1.1 is not signed off (signoff/pending, row `make-signoff`).
  `make signoff` at commit 2547756 stops in the base's final stage, first
  round, when `repair_antennas` in flow/eco.tcl reroutes 291 nets and the
  global router fails with GRT-0183 on `u_survivor/net61087`. It fails the
  same way from the same route-stage database. The frozen flow has no way
  round it, so a fix needs a change to flow/eco.tcl and a new base build.
  Two runs at commit aeaa2fc on other machines stopped in ECO 1 with 400
  routing violations after the antenna repair's route. The ECO now routes
  the clock trunk and tap nets again before that route and the nets in
  violation after it; on stand-ins from rebuild 3's route stage both the
  old and the new script routed clean through an antenna repair, so that
  failure was not repeated here and the change is not shown to mend it
  (runs/eco1.rst, section ECO 1 on other layouts). No `make signoff` run
  of the current commit has been made.
- The flow does not repeat run to run at its pinned thread counts. Clean
  2's and rebuild 3's results equal rebuild 2's through placement and
  differ from the clock-tree stage on. Global route read setup +0.060 ns
  on rebuild 2, +0.105 ns on release 1.0, +0.004 ns on clean 2 and +0.107
  ns on rebuild 3, and rebuild 2's final stage needed five rounds to reach
  +0.075 ns. A new build may reach another layout, and whether it closes
  is not known until its rounds have run. ECO 1's split buffer
  (`ECO1_SPLIT_PINS` in eco/eco1/layout.mk) names two load pins of rebuild
  2's layout; on rebuild 3's route-stage database they are on one net and
  the buffer lands where it did in release 1.1, but on another final
  database another net may be over the slew limit, and the setting must
  then be read again from that layout's electrical group.
- Design review RC2 (a stopped `core_clk` at the release of `core_rst_n`)
  is met by a rule in the interface description, not by logic. The minimum
  delay of the `presetn` clear path is not reported.
- core_clk skew at the slow corner is 0.573 ns against the 0.6 ns limit, a
  margin of 27 ps.
- The cell count is 2.8 times the planned estimate. Six mutants survive the
  default draw, each with its reason in runs/mutants.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after checking the
tools. It regenerates the test cases and compares them with the committed
ones, checks the routed ECO's resumption (flow/test_eco_state.tcl), runs
`signoff` on the lock, the design, the bench, coverage and mutants of the
ECO 1 RTL (signoff/cpmd_eco1.toml), runs that bench at 64 lanes and the
four-state simulation after reset on it, takes the flow through placement,
checks the placed floorplan and scan targets (flow/check_floorplan.py), and
runs `signoff --early` on the placed database. A run from a fresh clone with
an empty HOME passed in 1,728 s (29 minutes) at commit 835eaa6, with no
other run on the machine.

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
| `make signoff` | release 1.1 from a clean checkout (the base, then ECO 1), the own checks of `make eco1-signoff` (with `-k`), then `signoff run signoff/cpmd_eco1.toml`; fails if any of them failed |
| `make base-signoff` | the base alone (release 1.0's flow), its own checks (with `-k`), then `signoff run signoff/cpmd.toml` |
| `make eco1-rtl`, `make eco1-constraints` | copies of the RTL, testbench and SDC under build/eco1 with the ECO 1 patches applied |
| `make eco1-bench`, `make eco1-bench-lanes64`, `make eco1-reset-x` | `bench`, `bench-lanes64` and `reset-x` on the ECO 1 copies |
| `make eco1-synth` | synthesis of the ECO 1 RTL (sign-off's netlist for equivalence) |
| `make eco1-gds` | the base GDS, then eco/eco1/eco.tcl on its final database: tie cells, the split buffer, routing, antenna repair, extraction, timing report, GDS (release 1.1) |
| `make eco1-signoff` | what `make signoff` runs: synthesis of the ECO 1 RTL, the own checks on the ECO 1 database (the hand-off views among them), then `signoff run signoff/cpmd_eco1.toml` |

Builds go to build/, which is best made a link to a scratch folder. Nothing
under build/ is committed. Every target that follows `gds` merges the GDS
again and copies it over the final one (the flow's `check-klayout`
prerequisite is always out of date), so run the own checks and
`signoff run` one after the other, as `make signoff` does, never side by
side.

## Tools

- `signoff`, the machine's sign-off command, configured in
  signoff/cpmd_eco1.toml for release 1.1 and in signoff/cpmd.toml for the
  base, both with the locked limits signoff/cpmd.limits.toml. Only its
  SIGNOFF PASS counts as signed off.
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
| eco/ | ECO patches to the RTL, testbench and SDC, the ECO scripts and their make targets |
| tb/ | testbench and the behavioural SRAM model |
| model/ | reference model, floating-point modulator, case generator, model checks |
| tests/cases/ | test cases written by model/gen_cases.py |
| constraints/ | SDC for `func` and `shift` |
| flow/ | flow settings and hooks, macro set, floorplan check, picture |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |
