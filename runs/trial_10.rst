Trial 10: south band placed by units
====================================

In trial 8 the placer drew the ACS, the lanes and the output into one knot
at x 1,600 to 2,400 um against the lower macro row. Global routing detoured
the nets round it (19 gcells still over after 50 iterations, setup -2.927 ns
at global route), and every setup, slew and capacitance miss of its
sign-off run lay on such a net. This trial keeps the RTL freeze (cecbb38) and
changes the floorplan and the power grid (commit 953e6f8). Every stage ran
with the thread counts of flow/config.mk (NUM_CORES 8, detailed routing 14).

Change
------

flow/floorplan.tcl fences each south-band unit in an exclusive region during
global placement, in seven columns from west to east: sample input and APB,
correlators 0 and 1, their lanes, the ACS with the trellis control, the lanes
of symbols 2 and 3, their correlators, and the output. Each column is sized
from its cells (35% growth, 50% fill, 35% for the ACS). flow/channel_release.tcl
removes every region before repair. flow/pdn_trim.tcl keeps every fourth
met4 strap of each net in the south band (26 of 102), and removes 56,468
via stacks and landing pads a net.

Placement (place 10)
--------------------

Global placement took 919 s and converged in every region (overflow under
0.10). Wire length fell from 5.50e6 um in trial 8 to 3.31e6 um at the end
of global placement, and to 3.78e6 um after repair and legalization.
Cell density per area, from flow/unit_picture.py on the placed database:

============  =================  =========  ============
area          box (um)           own cells  cell density
============  =================  =========  ============
input         10 209 117 786     3474       37%
apb           10 11 117 207      828        47%
correlator_0  132 400 536 786    8665       41%
correlator_1  132 11 536 397     8375       40%
lanes_0       552 400 1061 786   11470      40%
lanes_1       552 11 1061 397    11524      39%
acs           1077 141 1684 656  13609      33%
lanes_2       1699 400 2209 786  11512      39%
lanes_3       1699 11 2209 397   11544      39%
correlator_2  2225 400 2630 786  8398       40%
correlator_3  2225 11 2630 397   8395       41%
output        2645 11 2786 786   2519       40%
============  =================  =========  ============

The placed picture by unit is doc/images/cpmd_placed_units.png. Each unit
fills its region at about the target density of 50% and leaves the rest
free, so the ACS sits in the north part of its region. At placement the
worst path (-1.672 ns) ran from ``u_correlator_2/term_second`` through two
chains of nine and eight buffers that repair_design had strung along the
select net of the 384 quarter-word multiplexers; timing repair after the
tree rebuffered it.

Clock tree (cts 10)
-------------------

With the clock scripts of trial 8: slow setup WNS +0.039 ns, TNS 0; slow
hold +0.185 ns; fast setup +3.927 ns; fast hold +0.048 ns (trial 8: -0.270,
-3.894 ns). Repair took 35 s (123 endpoints, 67 buffers, 54 resized, 17
hold buffers). flow/check_clock_tree.py on 4_cts.odb: insertion 4.290 ns
slow (limit 3.5, FAIL), 1.670 ns fast; skew 0.308 ns slow, 0.162 ns fast
(PASS); the SRAM clock pins at 4.118 to 4.146 ns slow; the worst clock slew
0.831 ns at the input of the south-east trunk buffer.

Global route (grt 10, grt 10b)
------------------------------

Grt 10 ran the committed route stage (no repair, reserves met1 0.4, met2 0.3,
met3 and met4 0.05, antenna repair on). Grt 10b, on the same clock-tree
database, also ran the stock repair on global-route parasitics
(``SKIP_INCREMENTAL_REPAIR=0``, now the setting of flow/config.mk).

=========================  =================  =================
figure                     grt 10             grt 10b
=========================  =================  =================
gcells over capacity       0                  0
setup WNS, slow (ns)       -0.887             -0.113
setup TNS, slow (ns)       -36.177            -0.363
hold WNS, slow (ns)        +0.253             +0.226
setup WNS, fast (ns)       +3.862             +4.230
hold WNS, fast (ns)        +0.056             +0.069
antenna nets after repair  23 (from 1,220)    15
stage time                 10 min 32 s        21 min 23 s
=========================  =================  =================

Both routes end without overflow at the reserves that routed trial 8 clean
(trial 8: 19 gcells over). The repair in grt 10b inserted 67 buffers and
resized 47 cells for 118 setup endpoints, and added one hold buffer; its
own last figure was +0.004 ns, and the antenna diodes and the reroute that
follow it took 0.117 ns back. The congestion maps are
runs/images/grt_10_congestion.png and runs/images/grt_10b_congestion.png:
the ACS area and the lanes' edges towards the correlators use 85 to 100% of
their tracks, and no gcell is over. Demand per area of grt 10b
(usage over capacity after the reserves):

============  ============  ===========  ===========  ===========  ===========  ===========
area          cell density  met1 demand  met2 demand  met3 demand  met4 demand  gcells over
============  ============  ===========  ===========  ===========  ===========  ===========
input         38%           74%          71%          16%          47%          0
apb           50%           83%          72%          17%          37%          0
correlator_0  43%           83%          65%          30%          21%          0
correlator_1  41%           82%          65%          29%          20%          0
lanes_0       42%           87%          69%          53%          34%          0
lanes_1       40%           83%          67%          42%          34%          0
acs           34%           87%          70%          73%          54%          0
lanes_2       40%           83%          66%          45%          34%          0
lanes_3       40%           83%          67%          44%          33%          0
correlator_2  41%           81%          63%          30%          20%          0
correlator_3  42%           80%          64%          29%          20%          0
output        41%           74%          53%          12%          17%          0
============  ============  ===========  ===========  ===========  ===========  ===========

Detailed route and sign-off of trial 10b
----------------------------------------

Trial 10b (the flow of 953e6f8 with ``SKIP_INCREMENTAL_REPAIR = 0``, the old
clock tree) was routed on 14 threads: the router's count fell from 60,954
violations after the first iteration to none after the 14th, in about 75
minutes. The final stage and the GDS followed, and ``signoff run`` was
started on the result. The run ended with the build machine before its
summary was written, so the figures below are the groups that it had
reported by then, read from its log at the time. The build folder and the
logs were lost with the machine.

=====================================  ==========================================
group or check                         result
=====================================  ==========================================
lock, design, size, structure, equiv   pass
bench, crossings, coverage             pass
grid, placement, macros                pass
parasitics, corners                    pass
setup, func, ss_100C_1v60              pass
hold, shift                            -0.114 ns slow, -0.095 typical, -0.071
                                       fast (scan_in[2] to a lane SCD pin)
slew, ss                               2,573 pins over, worst 1.657 ns on the
                                       clock pins of the APB slave (pclk had
                                       no tree)
capacitance, ss                        SRAM u_ring_ram_1 dout0[9] at 68 fF
                                       (limit 27.56 fF), port pclk at 220 fF
antenna                                79 nets, ratios about 400 to 470 on met1
                                       (correlator word nets)
=====================================  ==========================================

Setup in ``func`` at the slow corner passed on the routed layout, the first
trial to do so (trial 8: -3.854 ns). What stayed open went to trial 12:
hold from the scan inputs, the old tree's clock slew and ``pclk``, and the
antenna nets that detailed routing left after the repair at global route.
