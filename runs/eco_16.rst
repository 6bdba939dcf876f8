Eco 16: repair rounds on final 15's routed database
===================================================

Final 15 (runs/trial_15.rst) missed setup at the slow corner by 0.170 ns on
13 endpoints, had 255 pins over the slew limit, and read 3.511 ns of
core_clk insertion and 0.702 ns of skew at the slow corner. Eco 15, a
round of repair_design and sizing on it, stalled in its detailed route.
These runs take final 15's routed database (the route stage's 6_1_fill.odb
of trial 15) through flow/eco.tcl again, in copies of trial 15's build, with
the round's settings on the make command line; each form names them.

Eco 15's stall, read from its router reports
--------------------------------------------

Eco 15 dropped the wires of the 124 nets whose cells changed and kept every
other wire. Its router report after the 24th iteration listed 983
violations: 482 were spacing between shapes of one clock trunk net on met3
(``clock_trunk_channel_0_net`` and 54 others), where the wide wires of the
trunk's non-default rule (0.6 um on met3) jog between neighbouring tracks
and leave a 0.08 um notch; the detailed route stage had drawn them and
ended with no violation, and sign-off's drc had passed them. The other 450
were shorts and spacing on met1 and met2 between kept and rerouted nets in
the ACS's area. The same counts stood from the fifth iteration on.

Eco 16a: every wire dropped, incremental guides (stopped)
---------------------------------------------------------

Settings: ``CPMD_ECO_ROUNDS = 1``, ``CPMD_ECO_REPAIR_DESIGN = 1``,
``CPMD_ECO_SLEW_MARGIN = 10``, ``CPMD_ECO_REROUTE = all`` (commit 72e8b5f).
repair_design and sizing left 38 pins over the slew limit and +0.119 ns of
setup on their estimates, and 186 cells changed. The round's incremental
global route then gave the 536 changed nets 234,641 um of guides for
68,725 um of pin boxes, 80 of them over three times their box and 200 um:
the detours that made eco 12's rounds worse (runs/eco_12.rst). The run was
stopped before its detailed route.

Eco 16b: clock rebalance, full global route, every wire dropped
----------------------------------------------------------------

Settings: as eco 16a, with ``CPMD_ECO_GLOBAL_ROUTE = full`` and
``CPMD_ECO_CLOCK_WINDOW = 2.88 3.38`` (commit a3737be).

- flow/clock_rebalance.tcl read the slow corner's arrival at the 7,306
  core_clk sinks with the round's extraction (the kit's maximum rules):
  2.949 to 3.636 ns. It took 28 balancing buffers out, one ahead of each of
  28 taps (0.203 to 0.330 ns each), and put none in; the estimate after was
  2.900 to 3.372 ns. The eight SRAM read clocks (clk1) carry no core_clk
  arrival and were left out.
- repair_design (10% slew margin) and sizing (0.1 ns margin): 38 pins over
  the slew limit and +0.159 ns of setup on the estimates, +0.021 ns of hold
  at the fast corner; 180 cells new, resized or moved.
- The full global route (3 min 26 s) had no overflow on any layer; the 522
  changed nets' guides came to 153,139 um for 67,478 um of pin boxes, 15 of
  them over three times their box and 200 um.
- The detailed route of every net ended with no violation after 2,184 s
  (12 threads). 300 nets broke an antenna rule; three passes of diodes and
  routes (1,831, 903 and 395 s) left none. The round took 6,129 s.

==========================================  ================  ================
figure (round's extraction)                 final 15          final 16 (16b)
==========================================  ================  ================
setup, slow corner (WNS / TNS)              -0.170 / -0.932   -0.077 / -0.425
hold, fast corner                           +0.063            +0.036
hold, slow corner                           +0.324            +0.318
pins over the slew limit (both corners)     255               203
pins over the capacitance limit             0                 0
antenna nets                                0                 0
==========================================  ================  ================

flow/check_clock_tree.py on final 16's database with its SPEF passed at
every corner and mode: core_clk insertion 3.293 ns slow, 1.862 typical,
1.305 fast; skew 0.504, 0.226 and 0.164 ns; tree slew at most 0.467 ns
(slow); pclk skew 0.008 ns slow. Final 15 read 3.511 ns and 0.702 ns at the
slow corner.

The setup misses are one ACS state's paths, from
``g_destination[12].u_state/k5`` to its metric registers (-0.077 to
-0.008 ns, 10 endpoints). The slew misses lie on 59 nets: 51 are nets that
the round did not change, nearly all in the ACS's area, whose new routes
run two to four times their pin box (``g_destination[11].u_state/_0569_``:
158 um box, 466 um of wire, 0.905 ns); three are the scan outputs 0, 1 and
4, which repair_design leaves alone, 1.3 to 1.5 mm from a buf_16 to the
pin (0.63 to 0.76 ns); eight are nets of cells that the round changed. The
full reroute moved the slew misses rather than clearing them: every net's
route is new, and the repair had seen final 15's routes.

Sign-off on final 16
--------------------

``signoff run signoff/cpmd.toml -j 6`` on final 16 (work tree at commit
a3737be, with signoff/pending and runs/signoff.csv holding final 16's
figures from the round's report and the database) took 2,303 s and read
SIGNOFF FAIL: 28 groups passed, slack was open on its pending row, and
electrical failed on slew (pending) and on capacitance, which had no row:
one SRAM output, ``u_history/u_snapshot_ram/u_macro/dout0[28]``, read
28.52 fF against its limit of 27.56 fF at the slow corner, where the round's
own extraction had read none over its limit. The record group passed, so
the predicted figures lay within 2% of sign-off's.

==========================================  ================  ================
figure (sign-off)                           final 15          final 16
==========================================  ================  ================
setup func, slow / typical / fast (ns)      -0.170 / +3.244   -0.077 / +3.201
                                            / +4.215          / +4.192
setup shift, slow / typical / fast (ns)     +12.726 /         +12.693 /
                                            +15.911 /         +15.884 /
                                            +17.222           +17.203
hold func, slow / typical / fast (ns)       +0.324 / +0.141   +0.318 / +0.113
                                            / +0.063          / +0.036
hold shift, slow / typical / fast (ns)      +0.320 / +0.144   +0.351 / +0.113
                                            / +0.063          / +0.036
slew pins over, slow / typical / fast       255 / 1 / 0       203 / 4 / 0
capacitance pins over (slow)                0                 1
DRC, antennas                               0, 0              0, 0
IR drop (VDD), power                        0.346%, 114.78 mW 0.345%, 114.72 mW
wire length                                 4,702,155 um      4,693,259 um
cell area                                   927,159 um2       929,369 um2
clock skew, latency (sign-off's figures)    0.654, 3.127 ns   0.461, 3.071 ns
clock pin slew, typical                     123.69 ps         120.31 ps
==========================================  ================  ================

Second rounds on final 16
-------------------------

Each of these took a copy of final 16's build with final 16's database as
the route stage's output (6_1_fill.odb), so that the final stage ran one
round on it, with the settings named; flow/config.mk's per-round lists
hold them as a later round of the same stage.

- Eco 16c (commit 6db8ad8; changed nets alone, full global route, 5% slew
  margin, 0.05 ns setup margin, a buffer halfway along each output port
  over the slew limit): repair_design left 91 pins over on the extracted
  wires, and the round was stopped before its detailed route to add the
  buffer at the driver of each net still over (eco 16d, commit c7698cb:
  23 nets, 5 pins left over on the estimates). Eco 16d was stopped in turn
  once final 16's sign-off had found the SRAM output over its capacitance
  limit, which the round's extraction did not see: eco 16e adds a 10%
  capacitance margin (87 cells changed, 205 nets).
- Eco 16e: with every other wire kept, the full global route saw 40% less
  met1 than eco 16b's (642,028 against 1,060,538 tracks before derating),
  overflowed, and dropped one non-default rule after another, each time
  starting its 50 overflow iterations again (17 rules in 30 minutes); it
  was stopped.
- Eco 16f (commit 9b7d992; box guides): the incremental route sent 74 of
  the 205 changed nets on detours; each was given one guide over its pin
  box widened by a gcell. The detailed route of the changed nets and the
  352 nets of a non-default rule went from 3,350 violations to 16 in 24
  iterations (2,081 s), with none left on the trunk's jogs. All 16 were one
  net, ``u_survivor/net61023``, whose pins lie on both sides of an SRAM:
  its box lay over the macro, and the router drew it across the macro's
  obstruction. The run was stopped during the net's second route.
- Eco 16g (commit 54aa595): as eco 16f, with a net whose box would lie
  over a macro keeping the global router's guides (72 boxed, 2 kept), at 8
  threads beside final 16's sign-off run. Its result is final 16g, below.

Eco 16g: the second round
-------------------------

repair_design (5% slew and 10% capacitance margins) and the buffers
left 5 pins over the slew limit on the estimates: three scan outputs got a
buffer halfway to their pins and 23 nets a buffer at their driver. Sizing
read +0.100 ns of setup on the estimates; 87 cells changed and 205 nets
lost their wires, with the 352 nets of a non-default rule. The detailed
route went from 3,366 violations to none by its 17th iteration (3,657
s at 8 threads); 10 nets broke an antenna rule, and one pass of diodes
(837 s) left none. The round took 4,893 s.

==========================================  ================  ================
figure (round's extraction)                 final 16          final 16g
==========================================  ================  ================
setup, slow corner (WNS / TNS)              -0.077 / -0.425   -0.147 / -1.546
hold, fast corner                           +0.036            +0.037
pins over the slew limit (both corners)     203               14
pins over the capacitance limit             0                 0
antenna nets                                0                 0
==========================================  ================  ================

The setup misses are again the one ACS state's paths from
``g_destination[12].u_state/k5`` to its metric registers, now 14 of them
(-0.147 to -0.087 ns): the round's sizing read them met on its estimates,
and their routed wires read 0.07 ns slower than final 16's. The 14 slew
misses are two reset fan-out nets (``fanout_tree_rst_n_0_14142``, 0.649
ns), one diode, one of the new slew buffers' outputs, six pins of two ACS
nets (0.513 to 0.524 ns) and four pins of the clock trunk net
``clock_trunk_1`` (0.507 to 0.516 ns), which the round leaves alone.

``make check-views`` wrote the hand-off views from final 16g (in its work
tree, with the round's settings on the command line so that the final
stage stood) and read each back: all 12 checks passed in about 850 s. The
Liberty models' slowest clock-to-output is 5.462 ns at the slow corner,
3.005 ns typical and 1.982 ns fast, and each SPEF annotates every net of
the netlist that has a load (407 drivers without a load have none).

flow/check_clock_tree.py on final 16g passed at every corner and mode:
core_clk insertion 3.290 ns slow, 1.861 typical, 1.305 fast; skew 0.500,
0.225 and 0.170 ns; pclk skew 0.008 ns slow. flow/scan_shift_sim.py
shifted all eight chains of its netlist unchanged (501 s).

Own checks on final 16
----------------------

- flow/check_clock_tree.py on final 16's database with its SPEF: passed at
  every corner and mode (figures above).
- flow/scan_shift_sim.py on final 16's netlist: all eight chains shifted
  through unchanged (567 s).
- flow/power_sources.py: signoff/cpmd_power.toml holds the feed points of
  final 16's database.
- The hand-off views (``make check-views``) were not written from final
  16; see final 16g below.

The same run with a pending row for the SRAM output's capacitance (the row
that signoff/pending now holds) read SIGNOFF OPEN in about 2,600 s (drc
2,598 s): 28 groups pass, and slack and electrical are open on their rows,
with the figures above.

Sign-off on final 16g
---------------------

``signoff run signoff/cpmd.toml -j 5`` on final 16g, from a work tree of
commit 54aa595 with the pending rows and record figures that signoff/pending
and runs/signoff.csv now hold, read SIGNOFF OPEN in about 2,390 s: 28
groups pass, and slack and electrical are open on their rows. A second run
beside it, with a row for the SRAM output's capacitance as well, was
stopped once its electrical group had failed on that row: nothing fails
under it any more.

==========================================  ================  ================
figure (sign-off)                           final 16          final 16g
==========================================  ================  ================
setup func, slow / typical / fast (ns)      -0.077 / +3.201   -0.147 / +3.201
                                            / +4.192          / +4.192
setup shift, slow / typical / fast (ns)     +12.693 /         +12.689 /
                                            +15.884 /         +15.881 /
                                            +17.203           +17.201
hold func, slow / typical / fast (ns)       +0.318 / +0.113   +0.318 / +0.115
                                            / +0.036          / +0.037
hold shift, slow / typical / fast (ns)      +0.351 / +0.113   +0.349 / +0.115
                                            / +0.036          / +0.037
slew pins over, slow / typical / fast       203 / 4 / 0       14 / 0 / 0
capacitance pins over (slow)                1                 0
DRC, antennas                               0, 0              0, 0
IR drop (VDD / VSS), power                  0.345% / 0.342%,  0.345% / 0.341%,
                                            114.72 mW         114.70 mW
wire length                                 4,693,259 um      4,680,540 um
cell area                                   929,369 um2       930,178 um2
clock pin slew, typical                     120.31 ps         120.25 ps
==========================================  ================  ================

Outcome
-------

Final 16g replaces final 16 as the block's state: slew at the slow corner
from 203 to 14 pins and none at the typical corner, capacitance closed,
with setup at the slow corner at -0.147 ns where final 16 read -0.077 ns.
flow/config.mk holds both rounds, eco 16b's and eco 16g's, as one final
stage; that stage has not been run whole from trial 15's route. Open:
setup and slew at the slow corner.

Final 16 had replaced final 15 as the block's state: setup at the slow corner
from -0.170 to -0.077 ns, the project's clock check passed (insertion 3.293
ns, skew 0.504 ns, against 3.511 and 0.702 ns), slew from 255 to 203 pins
at the slow corner, with one SRAM output over its capacitance limit where
final 15 had none. flow/config.mk holds eco 16b's round. Open: setup and
slew at the slow corner, the SRAM output's capacitance, and a second round
that completes (eco 16g).
