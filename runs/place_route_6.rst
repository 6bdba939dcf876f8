Trial 6: sample registers, count-cycle queue, global route and routing
=====================================================================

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
