Clean-checkout build 1 (release 1.0)
====================================

``make signoff`` in a fresh clone, with build/ a link to an empty folder,
as release 1.0 needs it: every stage rebuilt from committed files, then
the project's own checks (with ``-k``) and ``signoff run
signoff/cpmd.toml -j 8``. Threads are pinned by flow/config.mk (12 for
the route, 8 for the ECO rounds), so a stage repeats at its settings; the
route stage did not repeat trial 15's layout (below).

How it ran
----------

- Route stage (synthesis to detailed route with its diodes): in the clone
  at commit 35aebe8, whose stage inputs equal those of fcf7a7a and later
  commits (the stamps, rewritten without the checkout's folder by commit
  d1eef92, equal the earlier ones in every checksum and setting); about
  3 h 10 min. Its global route read setup -- on the repair's global-route
  parasitics -- +0.105 ns at the slow corner with no gcell over, where
  trial 15's read -0.050 ns with 4 gcells over one track, so the final
  stage starts from another layout than final 18c's.
- Final stage (flow/eco.tcl, the five rounds of flow/config.mk): at commit
  fcf7a7a. Three earlier starts, each stopped within its first round, are
  in runs/eco_18.rst. Round 1 finished in 10,588 s at low priority beside
  other runs and wrote its state (flow/eco_state.tcl); the run stopped as
  round 2 began. Started again with ``make signoff`` at 10:35 UTC on
  2026-12-27, the stage printed ``ECO resumed after round 1`` with the
  recorded checksum of round 1's database and went on with round 2: the
  first resumption in a real run.
- The clone's checkout was moved from fcf7a7a to a92b458 while round 2 ran;
  the commits between change documents, runs/signoff.csv and
  signoff/pending only, none of them an input of a stage.

Rounds
------

Figures of each round's own extraction (the kit's maximum rules at the
slow corner, minimum at the fast one), from the stage's log.

=====  ========================================  =========  =========  =====  ==========  ==========
round  what it changed                           setup ss   hold ff    slew   DRC after   time (s)
=====  ========================================  =========  =========  =====  ==========  ==========
1      clock rebalance (26 balancing buffers     -0.035     +0.031     194    0           10,588
       out), 166 cells, every net routed again
2      slew and capacitance repair (4 port       +0.237     +0.033     14     0           5,438
       buffers halfway, 20 driver buffers),
       95 cells, 259 nets routed again
3      ``clock_trunk_1`` inv_16 -> clkinv_16     +0.111     +0.057     3      0           9,664
       (moved 27.2 um by legalization), 3
       long nets buffered halfway, 18 cells,
       46 nets and 361 kept-guide nets routed
4      one long net buffered halfway, a slew     +0.112     +0.057     1      0           1,224
       buffer at one driver; 3 cells, 6 nets
5      ``clock_tap_91`` clkbuf_16 -> buf_8, one  +0.112     +0.057     0      0           1,138
       long net buffered halfway; 2 cells, 4
       nets
=====  ========================================  =========  =========  =====  ==========  ==========

Setup TNS is 0 from round 2 on; rounds 4 and 5 routed in 688 and 549 s; slow-corner hold +0.325 ns and fast-corner
setup +4.18 ns in every round; no antenna violation after any round.

- Round 1's detailed route took 4,342 s, and its three antenna passes
  2,562, 1,832 and 518 s (311, 23 and 3 nets over the ratio).
- Round 2's detailed route took 4,143 s (0 left), one antenna pass 883 s.
- Round 3's detailed route took 7,497 s: its guides-tiles iterations 5 to
  7 each took about 30 minutes on one worker with 77, 74 and 74
  violations left (shorts and spacing on met1 and met2), and the first
  stubborn-tiles iteration brought them to 5, then 0. In development the
  same round stood at 39 through the guides-tiles iterations and the
  stubborn-tiles iteration cleared them (2,599 s). Two antenna passes
  followed (669 and 630 s).

Clock tree between rounds
-------------------------

flow/check_clock_tree.py (``--mode func``) on the databases of rounds 2
and 3, copied out of the running build, with the round's slow-corner SPEF
for every corner (so typical and fast are pessimistic; the final check
reads 6_final.spef):

=======  ==========  =========  ==============  =====================================
round    insertion   skew       worst tree      over 0.5 ns
         slow (ns)   slow (ns)  slew slow (ns)
=======  ==========  =========  ==============  =====================================
2        3.420       0.503      0.5235          5 pins, all on the ``clock_trunk_1`` net
3        3.427       0.585      0.476           none
=======  ==========  =========  ==============  =====================================

Round 3's trunk swap took the trunk net under the 0.5 ns tree-slew limit,
as it did in development (0.65 to 0.37-0.45 ns), and made its branch
earlier (its earliest sink 2.993 to 2.842 ns), which raised the skew to 0.585
ns against the 0.6 ns limit. The earliest sinks are again under the tap
``clock_tap_91`` (228 sinks, 2.842 to 3.050 ns). A what-if in OpenSTA on
round 3's database (an uncommitted probe script that replaces the tap's
master with ``replace_cell`` and reads every sink's arrival with
flow/check_clock_tree.py's procedures, slow corner, same SPEF) gave with
the fifth round's buf_8: earliest 2.890 ns, latest 3.427, skew 0.537 ns,
tap sinks 2.932 to 3.145 ns, tap output slew 0.403 ns. The fifth round
therefore stays as flow/config.mk holds it.

Own checks and sign-off
-----------------------

After round 5 the stage wrote the final database (15:30 UTC) and the GDS
and layout picture (15:34), and ``make signoff`` ran its own checks with
``-k``, all passing, then ``signoff run signoff/cpmd.toml -j 8``:

- check-cases: the committed test cases equal a fresh run of the generator.
- check-floorplan: PASS (starting utilization 45%, aspect 1.6:1, scan
  targets).
- check-clock-tree-final (flow/check_clock_tree.py on 6_final.odb with
  6_final.spef, both modes): PASS, 0 failures; the figures are below.
- check-power-sources: signoff/cpmd_power.toml holds the feed points of the
  final database.
- scan-shift: all 8 chains (919 to 920 flops) shift their patterns through
  unchanged on the final netlist, 363 s.
- reset-x: no unknown control output after reset.
- check-views: the twelve views written from the final database, 12 of 12
  read-back checks pass.
- ``signoff run signoff/cpmd.toml -j 8``, 15:53 to 16:21 UTC (1,683 s):
  ``SIGNOFF PASS cpmd: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``; exit 0. ``make signoff`` exited 0.

Beside the own checks and that run, as soon as the GDS was written,
``signoff run signoff/cpmd.toml --release -j 7 --out build/signoff-release``
ran on the same build and checkout, 15:34:57 to 16:04:08 UTC (1,751 s):
``SIGNOFF PASS cpmd: 30 passed; not applicable: frozen, rebuilt, levels,
faults``; exit 0. Its figures below are those of the release run; the two
runs' verdicts and items agree.

Time: the route stage about 3 h 10 min, round 1 10,588 s (2 h 56 min, at
low priority beside other runs), and the resumed ``make signoff`` from
10:35:10 to about 16:21:30 UTC (5 h 46 min: rounds 2 to 5 in 17,464 s, the
final writes, own checks and sign-off); about 11 h 50 min of run time over
two sessions.

Release 1.0 figures
-------------------

``signoff run --release`` on the clean build (checkout a92b458, stage
inputs equal to those of fcf7a7a). TNS is 0 in every mode and corner.

=====  ============  ================  ==================================================
mode   corner        setup / hold ns   worst setup endpoint / worst hold endpoint
=====  ============  ================  ==================================================
func   ss_100C_1v60  +0.112 / +0.335   ``g_destination[0].u_state/tentative[1]`` (from
                                       ``k5``) / ``u_quality_ram`` ``din0[13]``
func   tt_025C_1v80  +3.179 / +0.156   ``clock_gate_copy_221/GATE`` (from ``dec_ready``)
                                       / a trellis node's SCD
func   ff_n40C_1v95  +4.177 / +0.057   as typical
shift  ss_100C_1v60  +12.467 / +0.332  ``u_apb_reset/stage[1]`` SCD / a lane's SCD from
                                       ``scan_in[2]``
shift  tt_025C_1v80  +15.761 / +0.146  as above / as above
shift  ff_n40C_1v95  +17.115 / +0.057  as above / a trellis node's SCD
=====  ============  ================  ==================================================

- Electrical: no pin over the slew, capacitance or fanout limit at any
  corner; worst slew 0.4968 ns at the slow corner (an SRAM ``addr0`` pin),
  0.322 typical, 0.232 fast; worst capacitance 24.68 fF of 27.56.
- Clocks (sign-off): register clock pins at most 119.2 ps at the typical
  corner (0 of 7,354 over 150 ps); port skew of core_clk 0.139 ns at the
  slow corner in ``func``.
- IR drop: VDD 0.345% (6.21 mV), VSS 0.341% (6.15 mV), at the feed points
  of signoff/cpmd_power.toml; power 114.69 mW (tt, workload).
- drc, lvs and routing: no violation, open or short (115,216 signal nets);
  antennas: 0 nets, with 2,292 diodes in the database.
- Figures: cell area 930,305 um2, wire 4,678,620 um, 816,050 vias, 101,130
  logic cells (ceiling 111,000), synthesis 105,342 cells; bench 4 cycles
  per symbol, latency 2,574 cycles.
- The record group compares these with runs/signoff.csv, which holds final
  18c's figures: all 17 within their 2% bands (setup slack 0.112 against
  0.138 ns, hold 0.057 against 0.051, wire 4,678,620 against 4,680,409 um).

Own clock-tree check on the release database (6_final.spef, both modes
alike):

=============  =========  =========  =========  ==================
clock, corner  earliest   latest     skew       SRAM clock pins
=============  =========  =========  =========  ==================
core_clk, ss   2.732 ns   3.316 ns   0.584 ns   2.880 to 3.131 ns
core_clk, tt   1.595      1.880      0.286      1.677 to 1.786
core_clk, ff   1.123      1.297      0.174      1.171 to 1.240
pclk, ss       0.662      0.671      0.009      --
pclk, tt       0.378      0.385      0.007      --
pclk, ff       0.262      0.268      0.006      --
=============  =========  =========  =========  ==================

Worst tree slew 0.436 ns at the slow corner (``clock_trunk_1_2_3/A``,
limit 0.5); register clock pins at most 0.119 ns at the typical corner.

Against final 18c, whose figures the README gave before this release:
setup at the slow corner 0.026 ns less (+0.112 against +0.138), hold at the
fast corner 0.006 ns more, core_clk skew at the slow corner 0.017 ns more
(0.584 against 0.567) and insertion 0.019 ns more (3.316 against 3.297),
diodes 2,292 against 2,258; IR drop, power, cell area and wire length
within 0.1%. Every target of the README is met by both.

Release 1.0 against the targets
-------------------------------

Until release 1.1, the README's targets table gave these figures. Each names
the run that made it; "release 1.0 sign-off" is ``signoff run
signoff/cpmd.toml --release`` on this build from a checkout of a92b458, and
"own check" is the project's script as ``make signoff`` (now ``make
base-signoff``) ran it on this build.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run, commit
   * - throughput
     - one symbol every 4 cycles
     - ``bench_cycles_per_symbol`` = 4
     - release 1.0 sign-off bench, a92b458
   * - decision latency
     - at most 2,600 cycles
     - ``bench_latency_cycles`` = 2,574 (workload); the model's largest over 60 random sources is 2,583
     - release 1.0 sign-off bench, a92b458; model/check_model.py, 5f8177c
   * - core_clk setup, with OCV
     - 12.8 ns, 0.38 ns uncertainty
     - func: +0.112 ns slow (TNS 0), +3.179 typical, +4.177 fast. shift: +12.467 ns slow, +15.761 typical, +17.115 fast
     - release 1.0 sign-off, a92b458
   * - hold
     - 0.05 ns uncertainty
     - func: +0.335 ns slow, +0.156 typical, +0.057 fast; shift: +0.332 ns slow, +0.146 typical, +0.057 fast (scan inputs included)
     - release 1.0 sign-off, a92b458
   * - core_clk insertion and skew
     - at most 3.5 ns and 0.6 ns
     - final, extracted: insertion 3.316 ns slow, 1.880 typical, 1.297 fast; skew 0.584 ns slow, 0.286 typical, 0.174 fast; SRAM clock pins 2.880 to 3.131 ns slow
     - own check flow/check_clock_tree.py on release 1.0, a92b458
   * - pclk
     - a tree with a buffer at the pin
     - ``clkbuf_16`` at the pin, four leaves: insertion 0.671 ns slow, skew 0.009 ns
     - own check on release 1.0, a92b458
   * - clock slew
     - 150 ps at the typical corner (sign-off), 0.5 ns on every tree pin
     - sign-off clocks group passes (worst 119.2 ps typical); the own check's tree slew passes (worst 0.436 ns slow, ``clock_trunk_1_2_3/A``)
     - release 1.0 sign-off and own check, a92b458
   * - global routing
     - no overflow
     - release 1.0's route stage: no gcell over; the first ECO round's full global route: none over. Trial 15 (development): 4 gcells over by one track after the diodes
     - release 1.0 route stage, 35aebe8 (stage inputs of fcf7a7a); grt 15, 00fce72
   * - detailed routing, DRC
     - clean
     - router: 0 violations after every round; sign-off drc, lvs and routing pass
     - release 1.0 sign-off, a92b458
   * - antennas
     - kit rule
     - 0 nets (2,292 diodes)
     - release 1.0 sign-off, a92b458
   * - electrical
     - Liberty and SDC limits
     - no pin over at any corner: worst slew 0.4968 ns slow, 0.322 typical, 0.232 fast; worst capacitance 24.68 of 27.56 fF; port buffers pass
     - release 1.0 sign-off, a92b458
   * - port budgets
     - smp 5.1, dec 6.4, APB 18 ns
     - in the SDC; sign-off sdc and constrained pass
     - release 1.0 sign-off, a92b458
   * - starting utilization, aspect
     - 45%, 1.6:1
     - 45.0%, 1.597 (core 2,776.10 x 1,738.08 um); own check passes on release 1.0's placement
     - flow/check_floorplan.py on release 1.0, a92b458; place 15, 00fce72
   * - static IR drop
     - at most 3% per rail
     - VDD 0.345% (6.21 mV), VSS 0.341% (6.15 mV), with the supplies fed at both ends of every met5 strap; 114.69 mW
     - release 1.0 sign-off ir, a92b458
   * - scan
     - eight chains, clock gating
     - eight chains of 919 to 920 flops; a shift through every chain of the final netlist passed (8 chains, 363 s)
     - own check flow/scan_shift_sim.py on release 1.0, a92b458
   * - macros
     - eight 256x32
     - eight, sign-off macros group passes
     - release 1.0 sign-off, a92b458
   * - size
     - about 37,000 cells (estimate)
     - 105,342 cells after synthesis at ``BM_LANES`` = 32 (101,130 logic cells, ceiling 111,000); the gap is in runs/synth_lanes.rst
     - release 1.0 sign-off size, a92b458
   * - coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - sign-off coverage (100% lines, 99.6% branches) and mutants (90%, control 85%) pass
     - release 1.0 sign-off, a92b458
