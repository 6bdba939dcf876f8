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

The picture is the routed block of trial 8 (commit 3ca02d3; met2 to met4
wires of the top level): SRAMs in two rows along the north edge, the logic
in the south band, the channel between the rows. The placed picture is
doc/images/cpmd_placed.png, the congestion map of its global route
runs/images/grt_8a_congestion.png.

**The block is not signed off.** Trial 8 (RTL and floorplan of cecbb38,
placement setting of 3ca02d3) is routed to GDS with no violation left by
the router, and the full `signoff run signoff/cpmd.toml` has run on it
(runs/trial_8.rst, figures in runs/signoff.csv): 25 groups pass, among them
drc, lvs, routing, ir, grid, placement, macros, power, gatesim, equiv and
crossings; antenna, slack, clocks and electrical fail, and each miss is a
row of signoff/pending. The setup, slew and capacitance misses come from
nets that global routing detoured round the ACS, where 19 gcells stayed one
track over capacity; setup repair on the routed database stopped in each
of three forms (runs/trial_8.rst).

**RTL freeze.** The RTL is frozen at commit cecbb38. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

Figures name the run (see runs/runs.rst) and the commit they come from.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one symbol every 4 cycles | `bench_cycles_per_symbol` = 4 | signoff bench, cecbb38 |
| decision latency | at most 2,600 cycles | `bench_latency_cycles` = 2,574 (workload); the model's largest over 60 random sources is 2,583 | signoff bench, cecbb38; model/check_model.py, 5f8177c |
| core_clk setup, slow corner with OCV | 12.8 ns, 0.38 ns uncertainty | routed, extracted: WNS -3.854 ns, 608 of 16,058 endpoints (558.6 ns in all), missed; typical +2.136 ns, fast +3.624 ns; shift mode met at every corner (+13.472 ns slow) | signoff on final 8, 3ca02d3 |
| hold | 0.05 ns uncertainty | func: +0.019 ns fast, +0.033 ns typical, +0.216 ns slow; shift: -0.058 ns fast, -0.100 ns typical, -0.114 ns slow (scan_in[6] to a correlator SCD pin), missed | signoff on final 8, 3ca02d3 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | routed: insertion 4.695 ns slow (missed), 1.835 ns fast; skew 0.751 ns slow (missed), 0.342 ns fast; port skew within signoff's bars | check_clock_tree.py on final 8, 3ca02d3 |
| global routing | no overflow | 19 gcells one track over (total 67), missed; 25 at the 50th iteration with met1/met2 reserves 0.4/0.3 | grt 8a, 3ca02d3 |
| detailed routing, DRC | clean | router: 0 violations after 17 iterations; signoff drc (236 KLayout rules), lvs and routing pass | route 8a, signoff on final 8, 3ca02d3 |
| antennas | kit rule | 801 nets over, missed (repair not run) | signoff on final 8, 3ca02d3 |
| clock slew | signoff's bar: 150 ps at the typical corner | 5,471 of 7,354 clock pins over, worst 1,406 ps on pclk (no tree), missed | signoff on final 8, 3ca02d3 |
| port budgets | smp 5.1, dec 6.4, APB 18 ns | in the SDC; `signoff --early` sdc and constrained pass | early on place 6, cecbb38 |
| starting utilization, aspect | 45%, 1.6:1 | 45.0%, 1.597 (core 2,776.10 x 1,738.08 um, channel 154.5 um) | check_floorplan on place 6, cecbb38 |
| static IR drop | at most 3% per rail | VDD 0.029% (0.521 mV), VSS 0.026% (0.466 mV); signoff fed the grid over all its met5 straps, since the configuration names no bump or pad as a source, so the figure is optimistic | signoff ir on final 8, 3ca02d3 |
| scan | eight chains, clock gating | eight chains of 919 to 920 flops, 7,353 scan flops; a shift through every chain of the final netlist passed in simulation (8 chains, 225 s) | check_floorplan on place 6, cecbb38; scan_shift_sim.py on final 8, 3ca02d3 |
| macros | eight 256x32 | eight, 1,525,700 um2 | place 6, cecbb38 |
| size | about 37,000 cells (estimate) | 105,350 cells at `BM_LANES` = 32; the gap is in runs/synth_lanes.rst | synth, cecbb38 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 99.6% branches; 27 of 30 and 17 of 20 | signoff coverage and mutants, cecbb38 |

## What is closed and what is open

Closed: the specification (doc/spec.rst) and interface (doc/interface.rst),
the design review (doc/design_review.rst), the bit-exact reference model,
the full RTL (frozen), the testbench (twelve runs, bit-exact against the
model), the constraints for `func` and `shift`, scan insertion and
stitching, the flow from RTL to GDS with its floorplan check, detailed
routing with no router violation, the sign-off groups drc, lvs, routing,
ir, grid, placement, macros, power, parasitics, corners, constrained, sdc,
exceptions, gatesim, equiv, rtl, structure, crossings, size, design,
bench, coverage, mutants and lock on the routed design (trial 8), the
four-state simulation after reset (tb/run_reset_x.py, RTL in Icarus, no
unknown control output) and the scan shift through every chain of the final
netlist (flow/scan_shift_sim.py).

Open, each with its row in signoff/pending where signoff judges it:

- Setup at the slow corner (-3.854 ns, 608 endpoints) and slew and
  capacitance (9,043 and 66 pins at the slow corner). Global routing
  detours nets round the ACS, where 19 gcells stay one track over
  capacity with met1/met2 reserves of 0.4/0.3; the worst paths and the
  worst slews are on such nets. Setup repair on the routed database
  (flow/eco.tcl) stopped three ways: RSZ-0074 and GRT-0703 inside the
  incremental window, even without buffering, and a crash (signal 11) with
  sizing alone outside it. A round with repair_design and hold repair only
  is the current form of flow/eco.tcl.
- Hold in the shift mode (-0.114 ns slow, from scan_in[6]).
- The clocks: insertion 4.695 ns at the slow corner (limit 3.5), skew 0.751
  ns at the slow corner after routing (0.396 after the tree; limit 0.6),
  signoff's clock slew bar of 150 ps (5,471 pins over), and pclk, which
  drives its 56 registers from the port with no tree or buffer.
- Antennas: 801 nets over the ratio. Repair at global route waits for a
  route with no overflow; repair on the routed database is off.
- Global routing without overflow (19 gcells). Spreading the ACS by a lower
  placement density (0.35) made the lane-select broadcast a chain of 14
  buffers (-1.907 ns after the tree) and overflowed more; a partial
  placement blockage stopped the placer (runs/trial_8.rst).
- IR drop is judged with the grid fed over all its met5 straps: the
  configuration names no bump or pad as a source, so 0.03% is optimistic.
- `make signoff` from a clean checkout has not been run in full. The
  placement now takes about 25 minutes, so CI takes longer than the
  recorded 31 minutes; it has not been timed since.
- The cell count is 2.8 times the planned estimate. Six mutants survive the
  default draw, each with its reason in runs/mutants.rst.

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
