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

The picture is final 16, the routed block after one repair round on trial
15's layout (met2 to met4 wires of the top level, drawn by
flow/layout_picture.py): SRAMs in two rows along the north
edge, the channel between them, and the south band laid out by units
(correlators at the sides, lanes round the ACS in the middle, APB at the
south-west corner).

**The block is not signed off.** Final 16 (runs/eco_16.rst) is trial 15's
routed layout (runs/trial_15.rst; the flow of commit 00fce72 from the
floorplan on) taken through one round of the routed ECO, flow/eco.tcl, with
the settings that flow/config.mk now holds: the core_clk tree balanced
again on the round's extraction, repair of slew, setup and hold, a full
global route and a detailed route of every net. It is routed to GDS with no
router violation and no antenna violation. `signoff run signoff/cpmd.toml`
on it, from a work tree of commit a3737be with the pending rows and record
figures that this commit holds, reads SIGNOFF OPEN (about 2,600 s): 28
groups pass, and slack and electrical are open on the rows of
signoff/pending. The open items are
setup at the slow corner (-0.077 ns on 10 endpoints of one ACS state),
slew (203 pins over 0.5 ns at the slow corner, 4 at the typical corner) and
one SRAM output over its capacitance limit. The project's own clock check
now passes: core_clk insertion 3.293 ns and skew 0.504 ns at the slow
corner. Against final 15, final 16 halves the setup miss, closes insertion
and skew, and cuts the slew misses from 255 to 203 pins, and misses
capacitance on one pin where final 15 had none.

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.
"Final 16" is the database that eco 16b made from trial 15's routed layout
with the flow of commit a3737be (runs/eco_16.rst); flow/config.mk holds the
same round's settings. Its first sign-off run (2,303 s) read SIGNOFF FAIL
on one SRAM output over its capacitance limit, which had no pending row;
the second, with that row added, is "sign-off on final 16" below.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | sign-off bench on final 16, a3737be |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | sign-off bench, 00fce72; model/check_model.py, 5f8177c |
| core_clk setup, with OCV | 12.8 ns, 0.38 ns uncertainty | func: -0.077 ns at the slow corner on 10 of 16,095 endpoints (TNS -0.425 ns), missed; +3.201 ns typical, +4.192 ns fast. shift: +12.693 ns slow, +15.884 typical, +17.203 fast | sign-off on final 16, a3737be |
| hold | 0.05 ns uncertainty | func: +0.318 ns slow, +0.113 typical, +0.036 fast; shift: +0.351 ns slow, +0.113 typical, +0.036 fast (scan inputs included) | sign-off on final 16, a3737be |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | final, extracted: insertion 3.293 ns slow, 1.862 typical, 1.305 fast; skew 0.504 ns slow, 0.226 typical, 0.164 fast | flow/check_clock_tree.py on final 16, a3737be |
| pclk | a tree with a buffer at the pin | `clkbuf_16` at the pin, four leaves: insertion 0.670 ns slow, skew 0.008 ns | flow/check_clock_tree.py on final 16, a3737be |
| clock slew | 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin | sign-off clocks group passes (worst 120.31 ps typical); tree pins at most 0.467 ns slow with the flow's SPEF, while sign-off's extraction reads one trunk net over 0.5 ns (on the slew row) | sign-off and flow/check_clock_tree.py on final 16, a3737be |
| global routing | no overflow | trial 15: no gcell over after the first route and the repair's routes, 4 gcells over by one track after the diodes; eco 16b's full global route: none over | grt 15, 00fce72; eco 16b, a3737be |
| detailed routing, DRC | clean | router: 0 violations; sign-off drc, lvs and routing pass | final 16, a3737be |
| antennas | kit rule | 0 nets (300 after eco 16b's detailed route, cleared by three passes of diodes; 2,245 diodes) | final 16, a3737be |
| electrical | Liberty and SDC limits | slew: 203 pins over 0.5 ns at the slow corner (worst 0.905 ns), 4 typical (worst `scan_out[0]`, 0.528 ns), 0 fast, missed; capacitance: one SRAM output at the slow corner (28.52 fF against 27.56 fF), missed; port buffers pass | sign-off on final 16, a3737be |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; sign-off sdc and constrained pass | sign-off on final 16, a3737be |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um) | flow/check_floorplan.py on place 15, 00fce72 |
| static IR drop | at most 3% per rail | VDD 0.345% (6.21 mV), VSS 0.342% (6.15 mV), with the supplies fed at both ends of every met5 strap; 114.72 mW | sign-off ir on final 16, a3737be |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops; a shift through every chain of the final netlist passed (8 chains, 567 s) | flow/scan_shift_sim.py on final 16, a3737be |
| macros | eight 256x32 | eight, sign-off macros group passes | sign-off on final 16, a3737be |
| size | about 37,000 cells (estimate) | 105,340 cells after synthesis at `BM_LANES` = 32; the gap is in runs/synth_lanes.rst | sign-off size on final 16, a3737be |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | sign-off coverage and mutants pass | sign-off on final 16, a3737be |

## What is closed and what is open

Closed on final 16: placement of the south band by units (trial 15: global
placement converged in every area), global routing without overflow before
the diodes, repair on global-route parasitics before detailed routing, the
``core_clk`` and ``pclk`` trees (built whole by flow/clock_trunk.tcl and
balanced again on the routed parasitics by flow/clock_rebalance.tcl:
insertion 3.293 ns and skew 0.504 ns at the slow corner, clock-pin slew
within 150 ps at the typical corner), hold in both modes at every corner,
antennas, the supply feed at the strap ends with its IR check, the
routed ECO as a scripted stage that completes on the final database, and
the sign-off groups listed as passing in runs/eco_16.rst. The hand-off
views and their read-back checks passed on final 15 (`make check-views`,
616 s); they have not been written from final 16.

Open, each with its row in signoff/pending where sign-off judges it:

- Setup at the slow corner: -0.077 ns on 10 endpoints (TNS -0.425 ns), the
  paths from one ACS state's `k5` register to its own metric registers
  (`g_destination[12]`). Final 15 read -0.170 ns on 13 endpoints, with the
  broadcast control `u_trellis/step_phase` on the worst path; the round's
  clock rebalance and sizing closed that one. Routed rounds on trial 12
  made setup worse in every form (runs/eco_12.rst); eco 15's stalled.
- Slew: 203 pins over 0.5 ns at the slow corner on 59 nets, worst 0.905 ns.
  51 are nets that the round did not change, nearly all in the ACS's area,
  whose routes after the full reroute run two to four times their pin box;
  three are the scan outputs 0, 1 and 4, 1.3 to 1.5 mm from their last
  buffer; one is a clock trunk net; eight are nets that the round changed.
  Four pins at the typical corner.
- Capacitance: one SRAM output, `u_history/u_snapshot_ram/u_macro/dout0[28]`,
  28.52 fF against 27.56 fF at the slow corner; the round's own extraction
  read it within the limit.
- A second round on final 16, which reroutes the changed nets alone, with
  a buffer at the driver of each net still over the slew limit, a buffer
  halfway along each output port over it, and a 10% capacitance margin,
  has not yet ended in a routed database: its full global route overflowed
  against the kept wires (eco 16e), and with box guides one net was drawn
  across an SRAM (eco 16f). Eco 16g keeps the global router's guides for
  such nets (runs/eco_16.rst).
- `make signoff` from a clean checkout has not been run since trial 13
  (commit a893ff8, 2 h 55 min to its clock check, then SIGNOFF FAIL), and
  not with the routed ECO round that flow/config.mk now holds. The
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
| `make gds` | detailed routing with antenna repair, fill cells, the routed ECO (flow/eco.tcl: extraction at both corners, one round of clock rebalance, repair, global and detailed routing of every net, and its report), the final database, GDS and the routed picture |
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
