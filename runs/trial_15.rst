Trial 15: the snapshot registers in the ACS's area
===================================================

Trial 14 took the snapshot multiplexer out of the channel, which halved the
nets that cross the lower macro row, but its global placement diverged and
its global route then overflowed in correlator 0's area. This trial places
the snapshot registers and their multiplexer in the ACS's area and takes the
block to sign-off; a second work tree judged the buffers at the gaps
(``CPMD_GRT_REPAIR = 1``) from the same clock-tree database, and a third a
repair round on the final database.

Changes (commit 00fce72)
------------------------

- flow/floorplan.tcl puts the 240 snapshot registers and the 172 cells of
  their multiplexer in the ACS's exclusive area for global placement. In
  trial 14 they belonged to no area.
- flow/config.mk passes ``-disable_revert_if_diverge`` to global placement,
  so that a divergence stops the stage (GPL-0307) in place of going on from
  an earlier snapshot with a higher overflow, as trial 14's did.
- flow/route.tcl lets the antenna repair at global route run only where
  every route of the stage so far has at most ``CPMD_GRT_ANTENNA_GCELLS``
  gcells over capacity. It looked at the first route only, and in trial 14
  the repair's routes went on after the stock repair's route had left 122
  gcells over.

The work tree started from trial 14's synthesized netlist, whose stage
inputs (the RTL, the SDC and the synthesis settings, as the stage's stamp
holds them) were unchanged, and ran every later stage with the committed
thread counts.

Placement
---------

The first placement with ``-disable_revert_if_diverge`` and trial 14's
floorplan stopped where trial 14's had diverged: at iteration 370 the top
level's overflow rose from 0.241 to 0.274 and its wire length by 6.8%, and
the stage ended with GPL-0307 (the placer's advice: a smaller step). With
the snapshot cells in the ACS's area, every region reached the target
overflow of 0.1 (the last, correlator 0, at iteration 474), and no
divergence was reported. A run with the smaller step (``MAX_PLACE_STEP_COEF``
of 1.03) was started beside it and stopped once this one had converged.

==============================  ===========  ===========  ===========
figure (slow corner)            trial 12     trial 14     trial 15
==============================  ===========  ===========  ===========
global placement                converged    diverged,    converged
                                             reverted to
                                             0.245
nets across the lower row       379          179          177
of them from the history unit   264          55           67
placement setup WNS             -1.672 ns    -0.589 ns    -0.861 ns
placement setup TNS             -50.772 ns   -5.030 ns    -7.055 ns
design area at placement        --           2,399,516    2,405,855
clock tree, taps                126          94           107
clock tree, setup WNS           +0.002 ns    -0.001 ns    +0.076 ns
clock tree, hold WNS (fast)     +0.068 ns    +0.055 ns    +0.054 ns
insertion at the tree stage     3.564 ns     3.396 ns     3.447 ns
skew at the tree stage          0.293 ns     0.242 ns     0.253 ns
==============================  ===========  ===========  ===========

The crossing counts are read from the placed databases (nets with a pin
below the lower row and one in the channel, clock nets and diodes left
out). The clock figures are flow/check_clock_tree.py's on the tree stage's
database with placement parasitics (func, slow corner); it passed at every
corner and mode. flow/check_floorplan.py passed on the placed database. The
fill of each area is in the specification's floorplan table.

Global route
------------

==========================================  ====================
figure                                      trial 15
==========================================  ====================
first route, gcells over                    0 (usage 36% met1,
                                            34% met2, 25% met3,
                                            15% met4)
stock repair_design                         2,145 s: 12,174 slew
                                            violations found,
                                            11,344 cells resized,
                                            1,418 buffers in
                                            3,005 nets
route after repair_design, gcells over      0 (93 s)
repair_timing (margin 0.2 ns)               195 s, 124 endpoints
                                            to +0.152 ns
route after repair_timing, gcells over      0
buffers > 50 um outside their nets          179
antenna repair                              622 nets before,
                                            1,650 diodes, 3 nets
                                            after (100 s)
route after the diodes, gcells over         4 (horizontal, in
                                            the ACS, one track
                                            over each)
setup, slow corner                          -0.050 ns, TNS
                                            -0.050 ns
hold, fast corner                           +0.039 ns
pins over slew / capacitance limit          54 / 0
==========================================  ====================

Trial 12's global route read -0.186 ns (TNS -0.560 ns) with the same
settings. The worst setup path runs inside one ACS state, from
``g_destination[0].u_state/k5`` to its ``tentative[1]`` register (86 pins,
largest slew 0.402 ns), and the worst hold path at the fast corner is a
scan path between two decision registers of one ACS state. The congestion picture of the first
route (runs/images/grt_15_congestion.png, drawn by
flow/congestion_picture.py) shows the ACS's area as the
most used, with no gcell over.

Trial 15g: buffers at the gaps
------------------------------

From the same clock-tree database with ``CPMD_GRT_REPAIR = 1``, the stock
repair gave the same rows (2,085 s). The stage's own steps then moved 200
stray buffers back beside their drivers and put 266 buffers on 167 nets
across the macro row (40 s); the incremental route after them ended with 2
gcells over (GRT-0115), and repair_timing stopped at once with EST-0104
("inconsistent parasitics state"), which ended the stage. repair_design had
stopped with the same message after any incremental route; repair_timing
now does too after this step's route, so the steps cannot be followed by a
repair, and ``CPMD_GRT_REPAIR`` stays 0.

Detailed route and final stage
------------------------------

Detailed routing (12 threads) ended with no violation after 2,394 s; 63
nets broke an antenna rule, and two rounds of diodes (744 s and 415 s)
cleared them (1,721 diodes in the final database). The stage took 59
minutes in all. The final stage's extraction with the kit's maximum and
minimum rules (flow/eco.tcl, no repair round) read what sign-off then read:
setup -0.170 ns (TNS -0.932 ns) at the slow corner, hold +0.063 ns at the
fast corner, 255 pins over the slew limit, none over the capacitance limit
and no antenna violation.

==========================================  ==========================  ==========================
figure                                      final 12                    final 15
==========================================  ==========================  ==========================
setup, func, slow (WNS / TNS)               -0.160 / -0.160 ns, 1       -0.170 / -0.932 ns, 13
                                            endpoint                    endpoints
setup, func, typical / fast                 +3.424 / +4.336 ns          +3.244 / +4.215 ns
setup, shift, slow / typical / fast         +12.424 / +15.750 /         +12.726 / +15.911 /
                                            +17.132 ns                  +17.222 ns
hold, func, slow / typical / fast           +0.215 / +0.101 / +0.054    +0.326 / +0.144 / +0.063
hold, shift, slow / typical / fast          +0.215 / +0.101 / +0.053    +0.320 / +0.144 / +0.063
slew pins over, slow / typical / fast       684 / 51 / 23               255 / 1 / 0
worst slew, slow                            1.599 ns                    0.797 ns
capacitance pins over                       1                           0
antenna nets, DRC                           0, 0                        0, 0
IR drop VDD / VSS                           0.349% / 0.349%             0.346% / 0.343%
power                                       115.58 mW                   114.78 mW
wire length                                 4,975,300 um                4,702,200 um
core_clk insertion, slow / typ / fast       3.626 / 2.086 / 1.453 ns    3.511 / 2.033 / 1.420 ns
core_clk skew, slow / typ / fast            0.666 / 0.371 / 0.259 ns    0.702 / 0.385 / 0.275 ns
pclk skew, slow                             0.011 ns                    0.005 ns
clock pin slew, typical (sign-off)          0.120 ns                    0.124 ns
scan shift, 8 chains                        passed (434 s)              passed (486 s)
==========================================  ==========================  ==========================

The timing, electrical, IR and power figures are sign-off's; the clock
insertion, skew and pclk figures are flow/check_clock_tree.py's on the final
database with the flow's SPEF, and the scan shift is flow/scan_shift_sim.py
on the final netlist. flow/power_sources.py confirmed that
signoff/cpmd_power.toml holds the feed points of the final database.

The worst setup path runs from ``u_trellis/step_phase[1]`` through 15
buffer stages (repair buffers of 6 to 16 drive strength, 0.2 to 0.6 ns
each) to ``g_lanes_32.g_symbol[1].g_state[6].u_lane/selected[6]``; the
launching register's clock arrives at 3.447 ns and the capturing one's at
2.950 ns. Of the 13 failing endpoints, 11 are registers of one ACS state
(``g_destination[6]``, -0.104 to -0.014 ns) and two are that lane's
``selected`` registers; the snapshot macro's inputs have +3.018 ns (a
session on the final database with the final stage's slow-corner SPEF,
which reads the worst slack as sign-off does). The slew misses lie on 60 nets (read from sign-off's slow-corner
slew report and the final database): 38 have the centre of their pins in
or beside the ACS's area, 12 cross the lower macro row (all 26 of trial
12's did), three are scan outputs whose last buffers stand 1.3 to 1.5 mm
from their pins, and one is a clock trunk net (``clock_trunk_1_net``,
0.526 ns with sign-off's extraction, 0.476 ns with the flow's SPEF); the
groups overlap. 45 of the 60 are at most 0.54 ns.

Sign-off
--------

``signoff run signoff/cpmd.toml -j 8`` on final 15 at commit 00fce72 took
2,344 s and read SIGNOFF FAIL: 27 groups passed; slack was open on its
pending row; electrical failed on slew at the slow and typical corners and
on the pending row for capacitance, since nothing failed under it any
more; and record failed on two figures, since runs/signoff.csv still held
trial 12's (wire length 4,702,200 against 4,975,300 um, excepted endpoints
600 against 601). With the pending rows and runs/signoff.csv holding trial
15's figures (commit 9624294), the same run on the same database read
SIGNOFF OPEN in 2,138 s: 28 groups pass, and slack and electrical are open
on their pending rows, with the figures above.

Hand-off views
--------------

``make check-views`` wrote the views from final 15 and read each back
(GDS, LEF, netlist, Liberty and SPEF at the three corners, SDC of both
modes): every check passed, in 616 s. The Liberty models' slowest
clock-to-output is 5.113 ns at the slow corner, 2.810 ns typical and
1.859 ns fast.

Eco 15: a repair round on final 15
----------------------------------

A copy of final 15's build ran the final stage again with one round of
flow/eco.tcl (``CPMD_ECO_ROUNDS = 1``, ``CPMD_ECO_REPAIR_DESIGN = 1``,
setup sizing with a 0.1 ns margin). repair_design left 87 pins over the
slew limit on its estimates, sizing brought the estimated setup to +0.134
ns, and 45 cells changed and 124 nets lost their wires. The round's
detailed route then stalled at 983 violations from its eighth iteration to
its 24th (1,194 s), 548 of them metal spacing and 435 shorts, most on met3
and most naming the clock trunk nets alone, whose wires the round had not
dropped; rerouting the 307 nets that the violations named ended at 1,014.
The round was stopped there, and the flow keeps no round.

Outcome
-------

Final 15 replaces final 12 as the block's state: it closes capacitance,
cuts the slew misses from 684 to 255 pins and the worst slew from 1.599 to
0.797 ns, and moves insertion from 3.626 to 3.511 ns, with setup 10 ps
worse and on more endpoints. Open: setup at the slow corner, slew, and the
clock's insertion and skew at the slow corner.
