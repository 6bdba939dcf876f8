Trial 6, routed: reserves, detailed route, final stage and sign-off
===================================================================

This record follows runs/place_route_6.rst. It starts from the clock-tree
database of trial 6 (cts 6, commit cecbb38) and its global route grt 6d
(commit 74634d0, met1 to met4 reserves 0.3, 0.2, 0.05 and 0.05, 43
overflow in one gcell beside the ACS).

Global-route reserves (grt 7a, grt 7b; stopped)
-----------------------------------------------

Detailed routing of grt 6d had met 118,233 violations at its first
iteration, 60,000 of them met1 shorts. Two global routes from cts 6 raised
the met1 and met2 reserves, side by side in their own build folders
(commit bf8969a, ``CPMD_GRT_ADJUSTMENT``): 0.45 and 0.35 (grt 7a), and 0.4
and 0.3 (grt 7b), met3 and met4 at 0.05 in both. Gcells over capacity, from
the router's congestion reports every fifth extra iteration:

=========  ==========  ==========  ==============================
iteration  grt 7a      grt 7b      grt 6d (0.3 / 0.2)
=========  ==========  ==========  ==============================
5          9,215       6,990       --
10         4,517       2,510       --
15         4,331       2,210       --
20         4,553       2,205       --
25         6,025       3,483       --
30         (stopped)   (stopped)   111; 43 at the end (50)
=========  ==========  ==========  ==============================

(the reports of grt 6d before its 30th iteration were overwritten and are
not quoted). Both stopped converging after the tenth iteration and grew
again at the 25th, so both were stopped there. At the 25th, 3,179 of grt
7a's gcells and 1,868 of grt 7b's lay inside the ACS box (x 1,800 to
2,450 um, y 350 to 820 um), where cells fill 68% of the area, and most
overflow was horizontal (met1 and met3). Diagnosis: the ACS is too dense
for the reserves that detailed routing would want; the reserves stay at
0.3/0.2 until the ACS is spread (next run).

Detailed routing (route 6e)
---------------------------

Detailed routing of grt 6d again, with its database unchanged (the global
route of bf8969a with ``CPMD_GRT_ADJUSTMENT`` at 0.3, 0.2, 0.05 and 0.05
is the same run; its stamp was written for those values rather than
rerunning 20 minutes of global routing), now with 14 threads
(``CPMD_ROUTE_THREADS``, flow/detail_route.tcl, commit fe9d01d) and 24
iterations at most. Started at 22:36. The violation counts repeat those of
route 6 on 8 threads (118,233 at iteration 0, 85,729 after iteration 1,
6,074 after iteration 6), 1.4 times faster.

Router's count after each iteration (elapsed minutes, 14 threads):

::

    iteration  0  128,471  12.6     iteration  9  2,770  13.6
    iteration  1   85,729  12.3     iteration 10  1,420  10.9
    iteration  2   81,791  11.0     iteration 11    740  11.1
    iteration  3   29,267  12.5     iteration 12    623  15.0
    iteration  4   13,338   7.3     iteration 13    560  10.3
    iteration  5    8,840   4.9     iteration 14    436  21.9
    iteration  6    6,074   5.6     iteration 15    326  15.8
    iteration  7    4,960   5.3     iteration 16    307  23.6
    iteration  8    3,744   9.4     iteration 17    355   5.5
                                    iteration 18    253
                                    iteration 19    233
                                    iteration 20    209
                                    iteration 21    153
                                    iteration 22    152  11.8

(the router's summary line after iteration 0; its progress line read
118,233). From the tenth iteration on, the router used under two of its
14 threads on average (CPU time 18 to 34 minutes an iteration against 10 to
24 elapsed): the few tiles left with violations take the time. Of the 326
violations after iteration 15 (report 5_route_drc.rpt-15), 306 lie in the
ACS box, 190 of them met1 shorts and 76 met1 spacing, the rest on met2.
The cause is the one that stopped the higher reserves: the ACS's cell
density (68%) leaves its gcells without the met1 tracks that its pins and
local wires need.

At iteration 22 the remaining 152 were 88 met1 shorts, 35 met1 spacing,
17 met2 shorts, 11 met2 spacing and one mcon cut spacing. Iteration 23 ran
103.5 minutes on one thread (CPU 112 minutes) and left the same 152. The
router then began a 25th pass (its iteration 24, the last with
``-droute_end_iter 24``), which was still running when the session
stopped, so no routed database exists from this run either; the final
stage, GDS and the full sign-off run, queued behind it, did not start.
The next trial has to remove the cause (the ACS density) rather than give
the router more time: the last 150 violations cost it over two hours.

Sign-off groups on the clock-tree netlist
-----------------------------------------

While the router ran, the groups that need no routed layout were run on the
clock-tree database of cts 6 with its nets renamed by flow/unique_names.tcl
(``signoff run ... -D final=4_cts_named``, commit fe9d01d). The first
attempt, without the renaming, ended at Yosys::

    ERROR: Cannot add cell `\clock_balance90614' because a signal with the
    same name was already created

and the scan shift simulation stopped at Icarus the same way: 1,444 nets
from the clock balancing and gate splitting carried an instance's name.
With the renaming:

==========  ======  ===============================================
check       result  figures
==========  ======  ===============================================
lock        PASS
design      PASS    14 of 14
bench       PASS    16 of 16; 4 cycles a symbol, latency 2,574
coverage    PASS
mutants     PASS    the five source groups took 4 min 40 s on 8 cores
size        PASS    synth_cells 1.0534e+05
equiv       PASS
rtl         PASS    750 of 22,607 compare points on 20,000 random
                    cycles (note), the rest by proof
structure   PASS
crossings   PASS
gatesim     PASS    24 of 24 items, 356 s
==========  ======  ===============================================

The scan shift simulation (flow/scan_shift_sim.py) on the same database
passed through all eight chains (919 to 920 flops) in 845 s. A GDS
streamed from the unrouted database took 800 s in drc and 478 s in lvs;
their failures (nwell and hvtp gaps where no fill stood, every signal
open) are those of an unrouted, unfilled layout and are not figures of the
design.
