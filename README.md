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

The picture is release 1.1, the signed-off block (met2 to met4 wires of
the top level, drawn by flow/layout_picture.py): SRAMs in two rows along
the north edge, the channel between them, and the south band laid out by
units (correlators at the sides, lanes round the ACS in the middle, APB at
the south-west corner).

**Release 1.1 reads SIGNOFF PASS.** It is release 1.0's flow built again
from its stage inputs (rebuild 2, commit 39a54af) with ECO 1 on its final
database (`make eco1-gds` at commit f49ea81). `signoff run
signoff/cpmd_eco1.toml -j 6 --record` read `SIGNOFF PASS cpmd_eco1: 30
passed` and `signoff run signoff/cpmd_eco1.toml --release` read `SIGNOFF
PASS cpmd_eco1: 31 passed`, both on that build at commit f49ea81; every
own check of `make eco1-signoff` passed. Setup +0.075 ns (slow), hold
+0.056 ns (fast), no pin over a limit, IR drop 0.35%, DRC, LVS and
antennas clean. Record: runs/eco1.rst, section Release 1.1. The targets
table below still gives release 1.0's figures except where a row names
release 1.1; release 1.1's are in runs/eco1.rst and runs/signoff.csv.

**Release 1.0 reads SIGNOFF PASS.** In a fresh clone with an empty build
folder, `make signoff` rebuilt every stage from committed files (synthesis
to detailed route, then the five rounds of the routed ECO, flow/eco.tcl,
with the settings of flow/config.mk), ran the project's own checks, all
passing, and `signoff run signoff/cpmd.toml -j 8`: `SIGNOFF PASS cpmd: 30
passed; not applicable: frozen, rebuilt, levels, faults` (1,683 s), exit 0.
`signoff run signoff/cpmd.toml --release` on the same build read `SIGNOFF
PASS cpmd: 30 passed` as well (1,751 s). The clone's checkout was commit
a92b458 for both runs; its stage inputs are those of fcf7a7a, at which the
final stage began, and of every later commit, which change documents and
records only. signoff/pending is empty. The record is runs/clean_1.rst.

Release 1.0 is the design of commit a92b458; the commit that names it in
this file adds its records and documents. Its build took about 11 h 50 min
of run time over two sessions (route stage about 3 h 10 min, the first ECO
round 2 h 56 min, then 5 h 46 min for rounds 2 to 5, the own checks and
sign-off), resuming after its first round (flow/eco_state.tcl).

The development layout, final 18c (trial 15's routed layout after the same
five rounds, runs/eco_18.rst), also read SIGNOFF PASS (3,161 s); its
figures are within 0.03 ns of the release's in slack, within 0.02 ns in
clock insertion and skew, and within 0.1% in power, IR drop, cell area and
wire length (runs/clean_1.rst).

**ECO 1 (reset crossings) is laid out and signed off as release 1.1.**
Release 1.0 mishandles accesses that meet a reset of the other clock
domain: a read that the core has served ends OKAY with data 0 when
`core_rst_n` falls 1 to 3 `pclk` cycles before the access ends, and after
`presetn` overlaps `core_rst_n`, an access refused in core reset is carried
out later and every later access returns the data of the one before
(runs/eco1.rst). ECO 1 mends this. The frozen RTL, testbench, SDC and flow
stay as they are, and make applies the patches in eco/eco1 to copies under
build/eco1: the held crossing data and both reset flags lose their reset,
and `presetn` gets a 6.4 ns bound to the core's flag (+5.331 ns of slack
at the slow corner on release 1.1). eco/eco1/eco.tcl ties the 49 reset or
set pins high with `conb_1` cells on filler sites, splits the one reset
net that rebuild 2 left over the slew limit with a buffer, and routes the
changed nets. Rebuild 2 on its own is not signed off (three slew pins on
that net). Release 1.0 stays in the records with these faults.

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test, and are made as patches in
eco/ (ECO 1: `make eco1-rtl`).

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.
"Release 1.0" is the clean build of runs/clean_1.rst: its sign-off is
`signoff run --release` on it, from a checkout of a92b458; "own check" is
the project's script as `make signoff` ran it on that build.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | release 1.0 sign-off bench, a92b458 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | release 1.0 sign-off bench, a92b458; model/check_model.py, 5f8177c |
| core_clk setup, with OCV | 12.8 ns, 0.38 ns uncertainty | func: +0.112 ns slow (TNS 0), +3.179 typical, +4.177 fast. shift: +12.467 ns slow, +15.761 typical, +17.115 fast | release 1.0 sign-off, a92b458 |
| hold | 0.05 ns uncertainty | func: +0.335 ns slow, +0.156 typical, +0.057 fast; shift: +0.332 ns slow, +0.146 typical, +0.057 fast (scan inputs included) | release 1.0 sign-off, a92b458 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | final, extracted: insertion 3.316 ns slow, 1.880 typical, 1.297 fast; skew 0.584 ns slow, 0.286 typical, 0.174 fast; SRAM clock pins 2.880 to 3.131 ns slow | own check flow/check_clock_tree.py on release 1.0, a92b458 |
| pclk | a tree with a buffer at the pin | `clkbuf_16` at the pin, four leaves: insertion 0.671 ns slow, skew 0.009 ns | own check on release 1.0, a92b458 |
| clock slew | 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin | sign-off clocks group passes (worst 119.2 ps typical); the own check's tree slew passes (worst 0.436 ns slow, `clock_trunk_1_2_3/A`) | release 1.0 sign-off and own check, a92b458 |
| global routing | no overflow | release 1.0's route stage: no gcell over; the first ECO round's full global route: none over. Trial 15 (development): 4 gcells over by one track after the diodes | release 1.0 route stage, 35aebe8 (stage inputs of fcf7a7a); grt 15, 00fce72 |
| detailed routing, DRC | clean | router: 0 violations after every round; sign-off drc, lvs and routing pass | release 1.0 sign-off, a92b458 |
| antennas | kit rule | 0 nets (2,292 diodes) | release 1.0 sign-off, a92b458 |
| electrical | Liberty and SDC limits | no pin over at any corner: worst slew 0.4968 ns slow, 0.322 typical, 0.232 fast; worst capacitance 24.68 of 27.56 fF; port buffers pass | release 1.0 sign-off, a92b458 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; sign-off sdc and constrained pass | release 1.0 sign-off, a92b458 |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um); own check passes on release 1.0's placement | flow/check_floorplan.py on release 1.0, a92b458; place 15, 00fce72 |
| static IR drop | at most 3% per rail | VDD 0.345% (6.21 mV), VSS 0.341% (6.15 mV), with the supplies fed at both ends of every met5 strap; 114.69 mW | release 1.0 sign-off ir, a92b458 |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops; a shift through every chain of the final netlist passed (8 chains, 363 s) | own check flow/scan_shift_sim.py on release 1.0, a92b458 |
| macros | eight 256x32 | eight, sign-off macros group passes | release 1.0 sign-off, a92b458 |
| size | about 37,000 cells (estimate) | 105,342 cells after synthesis at `BM_LANES` = 32 (101,130 logic cells, ceiling 111,000); the gap is in runs/synth_lanes.rst | release 1.0 sign-off size, a92b458 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | sign-off coverage (100% lines, 99.6% branches) and mutants (90%, control 85%) pass | release 1.0 sign-off, a92b458 |
| resets and accesses | interface description, Where requests meet | release 1.0 fails bench test `reset_crossings` (a served ID read returns 0; overlapped resets put the handshake one access out of step); the ECO 1 RTL passes it, with coverage 100% lines, 99.63% branches and mutants 90%, control 85% | `signoff run signoff/cpmd_eco1.toml --only lock,design,bench,coverage,mutants` on the ECO 1 patches, 4fe09f8 (runs/eco1.rst) |

## What is closed and what is open

Closed on release 1.0 (and on final 18c before it): placement of the south
band by units (trial 15: global placement converged in every area), global
routing without overflow, repair on global-route parasitics before detailed
routing, the ``core_clk`` and ``pclk`` trees (built whole by
flow/clock_trunk.tcl, balanced again on the routed parasitics by
flow/clock_rebalance.tcl and trimmed by two cell swaps in the routed
rounds: insertion 3.316 ns and skew 0.584 ns at the slow corner, clock-pin
slew within 150 ps at the typical corner), setup and hold in both modes at
every corner, slew, capacitance and fanout at every corner, antennas, the
supply feed at the strap ends with its IR check, the routed ECO as a
scripted stage that completes on the final database and resumes after its
last finished round, every sign-off group (SIGNOFF PASS, also with
`--release`, signoff/pending empty), `make signoff` from a clean checkout
with every own check passing, and the hand-off views, written from the
release database by `make signoff` and read back (`make check-views`: 12 of
12 checks).

Open:

- Release 1.0 has the three reset-crossing faults that ECO 1 mends in
  release 1.1 (runs/eco1.rst). Design review RC2 (a stopped `core_clk` at
  the release of `core_rst_n`) is met by a rule in the interface
  description, not by logic.
- The route stage does not repeat run to run at its pinned thread count:
  the clean clone's global route read setup +0.105 ns and no overflow where
  trial 15's read -0.050 ns and 4 gcells over, and its third ECO round's
  detailed route took 7,497 s against 2,599 s in development. Release 1.0
  is the layout that the clean build made; a rebuild may reach another
  layout, and whether it closes is not known until its rounds have run.
- core_clk skew at the slow corner is 0.573 ns against the 0.6 ns limit
  (own check on release 1.1; 0.584 ns on release 1.0), a margin of 27 ps.
- The cell count is 2.8 times the planned estimate. Six mutants survive the
  default draw, each with its reason in runs/mutants.rst.

## Use

The test command is `make ci`, which `.ci/run` calls after checking the
tools. It regenerates the test cases and compares them with the committed
ones, checks the routed ECO's resumption (flow/test_eco_state.tcl), runs
`signoff` on the lock, the design, the bench, coverage and mutants of the
ECO 1 RTL (signoff/cpmd_eco1.toml), runs that bench at 64 lanes and the
four-state simulation after reset on it, takes the flow through placement, checks the placed floorplan and
scan targets (flow/check_floorplan.py), and runs `signoff --early` on the
placed database. A run from a fresh clone with an empty HOME passed in
2,880 s (48 minutes) at commit 4fe09f8, beside a rebuild of release 1.0 and
an ECO 1 trial; at the release commit ce5cf45 it took 1,705 s with no other
run on the machine.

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
| `make eco1-rtl`, `make eco1-constraints` | copies of the RTL, testbench and SDC under build/eco1 with the ECO 1 patches applied |
| `make eco1-bench`, `make eco1-bench-lanes64`, `make eco1-reset-x` | `bench`, `bench-lanes64` and `reset-x` on the ECO 1 copies |
| `make eco1-synth` | synthesis of the ECO 1 RTL (sign-off's netlist for equivalence) |
| `make eco1-gds` | the base GDS, then eco/eco1/eco.tcl on its final database: tie cells, the split buffer, routing, extraction, timing report, GDS (release 1.1) |
| `make eco1-signoff` | the own checks on the ECO 1 database, then `signoff run signoff/cpmd_eco1.toml` |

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
| eco/ | ECO patches to the RTL, testbench and SDC, the ECO scripts and their make targets |
| tb/ | testbench and the behavioural SRAM model |
| model/ | reference model, floating-point modulator, case generator, model checks |
| tests/cases/ | test cases written by model/gen_cases.py |
| constraints/ | SDC for `func` and `shift` |
| flow/ | flow settings and hooks, macro set, floorplan check, picture |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |
