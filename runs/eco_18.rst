Eco 18: the third round again, on kept clock guides
===================================================

Final 17b (runs/eco_17.rst) read SIGNOFF OPEN on slew alone: the trunk net
``clock_trunk_1_net``, whose driver the clock swap had moved by 27.2 um,
was routed again on the incremental global route's guides, 2,579 um round
the ACS's area (1,204 um on final 16g), and its loads read 0.61 to 0.65 ns
at the slow corner; one reset fan-out pin read 0.525 ns. These runs go back
to final 16g's database as the route stage's output (6_1_fill.odb) in a
copy of its build, and run the third round again with two changes to
flow/eco.tcl (commit 91815cd), whose settings the third entries of
flow/config.mk's lists hold.

Causes and changes
------------------

- Every round that routes the changed nets alone drops the wires of every
  net of a non-default rule (the 350 clock trunk and tap nets: eco 15's kept
  wide wires left violations that no iteration cleared) and routes them
  again. Final 16g's database still holds the guides that each of them was
  routed on: for ``clock_trunk_1_net`` 1,324 um of guides on met3 and met4,
  against 3,146 um that eco 17b's incremental route gave it. With
  ``CPMD_ECO_CLOCK_GUIDES = kept`` the round saves each such net's guides
  before it changes anything, puts them back after the incremental global
  route, and joins each cell that moved or changed master (here
  ``clock_trunk_1``, 27.2 um north) to them by a box over its old and new
  places, one gcell wider on each side, on met1 to met4.
- The reset net from ``eco_slew_buffer67011`` (buf_8 at 139.4, 769.8 um)
  runs 1,048 um of route to loads 450 um north and 360 um east (final 16g:
  0.649 ns at ``fanout_tree_rst_n_0_14142/A``). Eco 17b's repair_design
  judged it on its estimated tree and put a buf_16 at the driver, and the
  1,190 um route left 0.525 ns: the wire itself is too long for one stage.
  With ``CPMD_ECO_WIRE_BUFFER = sky130_fd_sc_hd__buf_8`` each net that reads
  over the limit on its extracted wires, and whose farthest load lies over
  300 um from its driver, gets a buffer halfway between the driver and its
  loads' centre before the repair.

Eco 18 (flow 91815cd, on final 16g)
-----------------------------------

Settings as eco 17b's, with the two above: ``CPMD_ECO_ROUNDS = 1``,
``CPMD_ECO_REPAIR_DESIGN = 1``, ``CPMD_ECO_REROUTE = changed``,
``CPMD_ECO_GLOBAL_ROUTE = box``, ``CPMD_ECO_SLEW_MARGIN = 5``,
``CPMD_ECO_CAP_MARGIN = 10``, ``CPMD_ECO_SETUP_MARGIN = 0.1``,
``CPMD_ECO_HOLD_MARGIN = 0.05``, ``CPMD_ECO_PORT_BUFFER =
sky130_fd_sc_hd__buf_16``, ``CPMD_ECO_SLEW_BUFFER =
sky130_fd_sc_hd__buf_8``, ``CPMD_ECO_CLOCK_WINDOW = none``,
``CPMD_ECO_THREADS = 8``, ``CPMD_ECO_DROP_NETS = none``,
``CPMD_ECO_CLOCK_SWAP = clock_trunk_1 sky130_fd_sc_hd__clkinv_16``,
``CPMD_ECO_CLOCK_GUIDES = kept``, ``CPMD_ECO_WIRE_BUFFER =
sky130_fd_sc_hd__buf_8``.

From its report (6_eco.rpt) and log:

- Before: setup -0.147 ns at the slow corner (TNS -1.546), fast hold +0.037,
  14 pins over the slew limit, as final 16g's sign-off.
- The swap, one wire buffer (net ``net66965``, farthest load 784 um from its
  driver, buffer at 192.9, 995.1 um), repair_design and the hold repair
  changed 16 cells; 38 changed nets and the 350 nets of a non-default rule
  were routed again, the latter on their kept guides (352 nets' guides
  restored, the two pins of ``clock_trunk_1`` joined).
- Detailed route: 2,599 s (eco 17b: 9,582 s), 1,016 violations after the
  first iteration, 44 after the fifth, 39 through the guides-tiles
  iterations (17 minutes, one thread) and 0 after the stubborn-tiles
  iteration; no antenna violation after it.
- On the round's own extraction: setup +0.139 ns at the slow corner
  (``u_trellis/u_acs/g_destination[0].u_state/tentative[1]``), +4.171 fast;
  hold +0.318 slow, +0.051 fast; 2 pins over the slew limit. The round took
  3,122 s.

A session on the final database with the round's slow SPEF (func,
ss_100C_1v60) read the trunk net's pins at 0.369 to 0.410 ns rising and
0.410 to 0.445 falling (eco 17b: up to 0.648), its wire 1,238 um, and the
reset loads at 0.258 to 0.264 ns. The two pins over are the input of
``u_registers/wire64703`` (buf_8) and a diode on the same net, 0.5045 ns
rising: the net ``u_registers/net64703`` (748 um from a buf_6 at 157.8,
1,205.0 um to loads 427 um south) and its driver are as on final 16g, but
the round's SPEF gives it 143.6 fF against 141.7 on final 16g's
extraction, 4.9 fF of it coupling to ``eco_wire_net67028``, the new reset
buffer's output net, which runs beside it.

Eco 18b: a fourth round on final 18 (flow 91815cd)
--------------------------------------------------

Settings as eco 18's without the swap (``CPMD_ECO_CLOCK_SWAP = none``);
the fourth entries of flow/config.mk's lists hold them. From its report and
log:

- Before (final 18 on the round's extraction): setup +0.139 ns slow, hold
  +0.051 fast, 2 pins over the slew limit.
- One wire buffer (``u_registers/net64703``, farthest load 437 um from its
  driver, buffer at 158.0, 991.4 um) and nothing else: 1 cell new, 2 nets
  and the 352 nets of a non-default rule routed again on their kept
  guides.
- Detailed route: 760 s, 615 violations after the first iteration, 7 after
  the second, 3 after the third and 0 after the first guides-tiles
  iteration; no antenna violation after it.
- On the round's own extraction: setup +0.138 ns slow, +4.171 fast; hold
  +0.318 slow, +0.051 fast; no pin over the slew or capacitance limit. The
  round took 1,185 s.

Finals 18 and 18b ran with the flow of 91815cd, whose kept guides cover
only the nets of a non-default rule; from fcf7a7a on, flow/eco.tcl keeps
the guides of every clock net that a round routes again as well, which the
third and fourth rounds of flow/config.mk now run with. Whether any net
that eco 18 or 18b routed again without a rule was a clock net (the leaf
net of a resized register, say) was not checked, so a rebuild's third and
fourth rounds may differ from them there.

Own clock check on final 18b
----------------------------

flow/check_clock_tree.py on final 18b with the flow's SPEF read core_clk
insertion 3.297 ns at the slow corner and skew 0.625 ns, over the 0.6 ns
limit (final 17b: 3.314 and 0.522): with the trunk net on its 1,238 um the
sinks below ``clock_trunk_1`` arrive 0.12 ns sooner than on eco 17b's
detour, and the first of them are the 228 sinks of ``clock_tap_91``
(u_correlator_2's registers, 2.672 to 2.881 ns; 140 of the 7,306 sinks
before 2.72 ns, all but a few of them that tap's). Every other item passed,
the trunk's tree slew included. Sign-off on final 18b was stopped after 25
groups had passed, to make room for eco 18c.

A what-if on final 18b (probe session with the flow's SPEF, slow corner,
func) put ``clock_tap_91`` (clkbuf_16, 634 um of net to 12 gate copies and a
balancing buffer) on other masters:

==================  ==================  ==========  ====================
master              tap 91's sinks (ns) skew (ns)   tap output slew (ns)
==================  ==================  ==========  ====================
clkbuf_16 (built)   2.672 to 2.881      0.625       0.251
buf_8               2.755 to 2.969      0.567       0.383
clkbuf_8            2.842 to 3.056      0.567       0.407
buf_6               2.858 to 3.075      0.567       0.474
clkbuf_4            3.174 to 3.395      0.665       0.703
==================  ==================  ==========  ====================

With buf_8 the first sink is a lane register under ``clock_tap_79`` (2.730
ns) and the skew 0.567 ns. flow/swap_whatif.tcl with the round's SPEF read
the same worst setup and hold slack before and after the swap in func at
the slow and fast corners and in shift at both (+0.138 ns setup slow,
+0.051 hold fast).

Eco 18c: clock_tap_91 on a buf_8 (flow fcf7a7a, on final 18b)
-------------------------------------------------------------

Settings as eco 18b's with ``CPMD_ECO_CLOCK_SWAP = clock_tap_91
sky130_fd_sc_hd__buf_8``; kept guides now cover the clock nets that a
round routes again, so ``clock_tap_91_net`` kept its guides; the fifth
entries of flow/config.mk's lists hold the settings. From its report and
log:

- The swap, no other change (the cell kept its place); 2 changed nets and
  353 clock nets and nets of a non-default rule routed again on their kept
  guides.
- Detailed route: 725 s, 0 violations left; no antenna violation after it.
- On the round's own extraction: setup +0.138 ns slow, +4.171 fast; hold
  +0.318 slow, +0.051 fast; no pin over the slew or capacitance limit. The
  round took 1,171 s.

Own checks on final 18c (work tree of fcf7a7a):

- flow/check_clock_tree.py with the flow's SPEF: PASS, 0 failures. core_clk
  insertion 3.297 / 1.865 / 1.293 ns (slow, typical, fast), skew 0.567 /
  0.269 / 0.167 ns, SRAM clock pins 2.886 to 3.130 ns at the slow corner;
  tree slew at most 0.433 ns (``clock_trunk_1_2_2/A``, slow); register clock
  pins at most 0.121 ns at the typical corner. pclk insertion 0.671 / 0.385
  / 0.268 ns, skew 0.008 / 0.006 / 0.005 ns. The shift mode reads the same.
- flow/scan_shift_sim.py: all 8 chains shift (919 to 920 flops).
- flow/power_sources.py --check: signoff/cpmd_power.toml holds the feed
  points of the final database (126 VDD, 128 VSS).
- ``make check-views VIEWS_AFTER=`` in the same work tree wrote the twelve
  hand-off views from final 18c and read each back: 12 of 12 checks pass,
  in 903 s. Each Liberty model was written by a run that loads its own
  corner only, from the constraints without ``set_driving_cell``; the
  models rank by their slowest clock-to-output as the corners do::

    check_views: liberty ss_100C_1v60: 138 ports, 137 arcs, 96 ports with arcs; without: held by case analysis: 2; on a false path: 8; read by no cell: 32
    check_views: liberty: slowest clock-to-output ss_100C_1v60 5.464 ns, tt_025C_1v80 3.006 ns, ff_n40C_1v95 1.983 ns
    check_views: spef ff_n40C_1v95: 115215 nets in the netlist, 407 drivers unannotated, 407 of them without a load, 0 partly annotated
    check_views: sdc func: read on the netlist with 0 warnings, clocks core_clk 12.8 ns on core_clk, pclk 40 ns on pclk, 264 port delays
    check_views: 12 of 12 checks pass

Sign-off on final 18c
---------------------

``signoff run signoff/cpmd.toml -j 8`` from the work tree of fcf7a7a, with
signoff/pending empty (as this commit holds it), on final 18c's database,
GDS and the copied lock, beside the clean-checkout run of
``make signoff`` (at low priority) and the own checks above: 3,161 s.

::

    PASS  electrical   19 of 19 items passed, 565 s
    PASS  slack        42 of 42 items passed, 573 s
    PASS  antenna      1 of 1 items passed, 742 s
    PASS  clocks       16 of 16 items passed, 852 s
    PASS  ir           2 of 2 items passed, 1143 s
    PASS  routing      6 of 6 items passed, 1176 s
    PASS  lvs          10 of 10 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 3143 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst slack per mode and corner (TNS 0 everywhere; output and input
checks included in the slack group):

=====  ============  ================  =================================================
mode   corner        setup / hold ns   worst setup endpoint / worst hold endpoint
=====  ============  ================  =================================================
func   ss_100C_1v60  +0.138 / +0.336   ``g_destination[0].u_state/tentative[1]`` (from
                                       ``k5``) / ``u_quality_ram`` ``din0[13]``
func   tt_025C_1v80  +3.176 / +0.139   ``clock_gate_copy_221/GATE`` (from ``dec_ready``)
                                       / ``u_correlator_2/corr_quarter[195]`` SCD
func   ff_n40C_1v95  +4.175 / +0.051   as typical
shift  ss_100C_1v60  +12.442 / +0.330  ``u_apb_reset/stage[1]`` SCD / a lane's SCD from
                                       ``scan_in[2]``
shift  tt_025C_1v80  +15.738 / +0.139  as above / ``corr_quarter[195]`` SCD
shift  ff_n40C_1v95  +17.097 / +0.051  as above / ``corr_quarter[195]`` SCD
=====  ============  ================  =================================================

- Electrical: no pin over the slew, capacitance or fanout limit at any
  corner; worst slew 0.4988 ns at the slow corner (``wire61314/A``), 0.319
  typical, 0.233 fast; worst capacitance 24.52 fF of 27.56 (an SRAM
  output).
- Clocks: register clock pins at most 120.25 ps at the typical corner (0 of
  7,354 over 150); port skew of core_clk 0.127 ns at the slow corner.
- IR drop: VDD 0.345% (6.21 mV), VSS 0.341% (6.15 mV), fed at the 126 and
  128 points of signoff/cpmd_power.toml.
- drc, lvs and routing: no violation, no open or short; antennas: 0 nets
  (2,258 diodes).
- Figures: cell area 930,325 um2 (51.95% of the core with the macros),
  wire 4,680,409 um, 816,439 vias, power 114.70 mW (tt, workload), 101,130
  logic cells against the ceiling of 111,000.

Resumption of the final stage
-----------------------------

Five rounds take about 4 h 40 min after a route of about 3 h 10 min, more
than one session may run. flow/eco_state.tcl (commits b9db642 and 6da5fb6)
makes each finished round write its database over the final stage's input,
6_1_fill.odb, and record that file's checksum with the settings of every
round up to it (the scripts' checksums and each CPMD_ECO_* value at that
round, the number of rounds aside); a stage that loads that file under the
same settings goes on with the next round, and one whose finished rounds'
settings changed puts the route's database (kept as 6_eco_round0.odb) back
and stops. ``make final`` removes the log of a final stage that stopped
part way, which the flow would otherwise take as done.

- flow/test_eco_state.tcl (``make check-eco-state``, part of ``make ci``)
  builds scratch files in place of the databases and checks a fresh start,
  resumption after two rounds, a later round's setting changed, a fourth
  round added, a new route, and a finished round's setting changed (stage
  stopped, route's database back). It passes at 6da5fb6; a copy of
  flow/eco_state.tcl that resumed one round early made it fail two checks
  and exit 1.
- In the clean clone the final stage was started three times (commits
  b9db642, 6da5fb6 and fcf7a7a, each stopped within its first round); each
  time ``make`` printed ``Final stage unfinished: its log is removed`` and
  the stage ran again. The third start (fcf7a7a, at low priority beside
  the runs above and CI) finished its first round in 10,588 s (detailed
  route 4,342 s, three antenna passes 2,562, 1,832 and 518 s; on its own
  extraction setup -0.035 ns slow, hold +0.031 fast, 194 pins over the
  slew limit) and wrote 6_eco_state.tcl with that round's settings; it was
  stopped as its second round began. A resumption after a finished round
  has not yet happened in a real run.
- Stage stamps now hold file names and settings without the checkout's
  folder (commit d1eef92); the clean clone's route-stage stamps, rewritten
  in that form, equal its earlier ones in every checksum and setting.
