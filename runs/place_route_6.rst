Trial 6: sample registers, count-cycle queue, global route and routing
======================================================================

Trial 5 (place_cts_grt_4.rst) ended with a setup miss of -1.210 ns after
the tree and 1,596 of global-route overflow in the channel at columns 2 and
3. This trial made one change for each, from the reports of trial 5.

Changes (commit cecbb38)
------------------------

Setup. Of the 176 failing endpoints after the tree, 162 ran from the sample
input's de-tilted pair to the fine rotation registers of the four
correlators (worst -1.210 ns): 1.46 ns from the clock of a scan enable flop
(sedfxtp_4) to its output, 1.6 ns of buffers across the south band, and
9.8 ns of rotation logic. Nine more (-0.479 ns) ran from the sample angle,
again an enable flop, through the Booth rotation. Each correlator now
registers the broadcast pair itself, at the end of the cycle in which the
sample input turns it by the quarter (no added cycle: the specification's
cycle table is unchanged), and the sample input's sample and fine registers
load through clock gates.

Congestion. The placed database of trial 5 showed where the survivor unit's
cells sat in the channel: its 48-entry count-cycle queue (576 registers)
lay at x 1,137 to 1,639 um, over column 2, where the overflow was. The
queue talks to the macros only through the release logic, so it left the
channel region, with its read multiplexer (the 914 gates from the queue's
outputs up to the next registers, and those 12 registers) and the gates
that drive nothing but these: 1,667 cells, leaving 3,717 in the region. The
channel became 150 um (154.5 after rounding to the routing grid), from 120.

Placement and clock tree (place 6, cts 6)
-----------------------------------------

Synthesis: 105,350 cells, 2,170,780 um2 with the macros. Global placement
diverged once more after its timing-driven repair and reverted to the
snapshot with overflow 0.140 (GPL-0324, GPL-0999). Figures at the slow
corner, placement parasitics:

============================  ===========  ===========
figure                        trial 5      trial 6
============================  ===========  ===========
placed WNS / TNS (ns)         -1.823 /     -1.041 /
                              -106.82      -18.74
after tree and repair         -1.210 /     -0.168 /
                              -64.64       -1.445
fast hold after repair (ns)   +0.023       +0.037
insertion slow / fast (ns)    4.719 /      4.617 /
                              1.852        1.805
skew slow / fast (ns)         0.389 /      0.571 /
                              0.209        0.209
area after the tree (um2)     --           2,839,145
============================  ===========  ===========

The worst setup paths after the tree run inside the ACS, from a state's
index register ``k5`` (an enable flop on the free clock, arriving at
4.59 ns) to its metric and tentative registers (behind a gate copy, at
4.02 ns): -0.168 ns, five endpoints. Insertion and skew are from
flow/check_clock_tree.py on 4_cts.odb, every ``core_clk`` sink with the 8
SRAM clock pins (7,306 sinks).

Global route (grt 6, grt 6b)
----------------------------

The channel no longer overflows. With 10 extra iterations the router ended
at 498 (met1 166, met2 119, met3 188, met4 25), all in the south band below
the lower macro of column 3, where the ACS sits at 68% cell area between
x 1,990 and 2,200 um; it was still falling (3,974 gcells over at the fifth
extra iteration, 466 at the tenth).

.. image:: images/grt_6_congestion.png

With 50 extra iterations (grt 6b) it fell to 2 gcells at the 45th and ended
at a total of 29 (met2 1, met3 16, met4 12), in three gcells over by one
track, beside the ACS:

::

    met1            703389        332541           47.28%             0 /  0 /  0
    met2            703310        292911           41.65%             0 /  1 /  1
    met3            597156        229819           38.49%             1 /  1 / 16
    met4            378066         79995           21.16%             1 /  1 / 12
    Total          2381921        935266           39.27%             2 /  3 / 29

.. image:: images/grt_6b_congestion.png

The stock step then rerouted after power recovery with ``-end_incremental``
and without ``-allow_congestion``, stopped with GRT-0116 and wrote no
database. flow/route.tcl now gives the incremental routes that flag, so that
the three gcells go to the detailed router.

Antenna repair and the global-route reserves (grt 6c, grt 6d)
-------------------------------------------------------------

With the incremental routes accepting overflow (commit 74c5e4c), the stage
went on to the antenna repair of flow/route.tcl (five rounds, ratio margin
30). It inserted 4,598 diodes, and the incremental route that follows had
not ended after 7 minutes; the run was stopped. With two rounds and two
overflow iterations (grt 6c, commit 694b483) the same route ran 25 minutes
on one thread without ending. A stack sample showed it in FastRoute's maze
routing (``mazeRouteMSMD`` under ``updateDirtyRoutes`` under
``repairAntennas``), rerouting round the gcells left over capacity. It was
stopped.

grt 6d (commit 74634d0) set the met3 and met4 reserves to 0.05, from 0.1,
and repairs antennas at global route only when the congestion report lists
no overflowing gcell. The route ended at a total of 43 (met2 1, met3 27,
met4 15) in one gcell, so the repair was skipped (FLW-0940). On that
database ``check_antennas`` finds 1,102 nets and 1,408 pins over the rule,
and ``repair_antennas -iterations 1`` in a separate session stopped with

::

    [INFO GRT-0015] Inserted 2357 diodes.
    [ERROR GRT-0183] Net u_survivor/g_ring\[1\].read_data\[23\]: heap underflow during 3D maze routing.

so antenna repair is off in detailed routing (commit d66ba3e) and
flow/eco.tcl only counts the violations unless CPMD_ECO_ANTENNAS is 1.
Antennas stay open.

Detailed routing (route 6)
--------------------------

Detailed routing of grt 6d started at 19:08 with 24 iterations at most and
8 threads. The first iterations:

::

    iteration 0   118,233 violations   18.8 minutes
    iteration 1    85,723              17.8
    iteration 2    81,779              18.3
    iteration 3    29,262              23.3
    iteration 4    13,338              10.5
    iteration 5     8,840               7.5
    iteration 6     6,074               5.5
    iteration 7     4,960               4.5
    iteration 8     3,744               6.9
    iteration 9     2,770

    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Cut Spacing        123      0      0      0      3      0      0
    Metal Spacing        0  10779      0   2834      0   2070      2
    Short                0  59915      9   7485      0   2368    124

(the table of violation kinds is that of iteration 1). Most are met1
shorts: the router laid 2.42 mm of met1 against 2.01 on met2,
with the global route's met1 and met2 reserves at 0.3 and 0.2. Reserves of
0.45 and 0.35 had left the channel short of tracks in trial 3, so the
reserve that both stages can live with lies between; it was not tried.

At 21:21 the router had begun its tenth iteration, with violations falling
by a quarter an iteration at 5 to 7 minutes each. At that rate its 24
iterations end after the time left in this session for the final stage, the
GDS and the full sign-off run, so none of these has a result here, and no
routed database, routed picture, extracted timing, DRC count or IR-drop
figure exists yet. The flow that follows it (``make gds``: final stage with
flow/eco.tcl keeping to extraction and report, GDS, routed picture) was
queued behind it.

Next run
--------

Raise the global-route reserves on met1 and met2 between 0.3/0.2 and
0.45/0.35 so that detailed routing starts from fewer met1 shorts, give the
ACS below column 3 room (its cells stood at 68% of the area there), let the
ECO run its timing round on a clean route, and then the full sign-off run.
