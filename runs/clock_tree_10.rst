Clock tree 10: an inverter trunk with gates at the taps
=======================================================

Trial 8's ``core_clk`` tree reached 4.658 ns of insertion at the slow corner
after the tree step and 4.695 ns on the final layout (limit 3.5 ns); its skew
grew from 0.396 ns to 0.751 ns in routing (limit 0.6 ns), and 5,471 of 7,354
register clock pins saw more than 150 ps at the typical corner. ``pclk``
drove its 56 registers from the pin. This record covers the new tree of
flow/clock_trunk.tcl, flow/cts.tcl and flow/check_clock_tree.py, built on
the placement of trial 8 and on the placement of trial 10.

Cause
-----

Trial 8's latest path, read from its tree database at the slow corner:

::

    0.357 ns   core_clk (in), four buf_16 roots on the pin, slew 0.471 ns
    0.617      clock_trunk_east_root (buf_16, 0.406 pF)
    0.716      clock_trunk_east_repeater (buf_16, 0.410 pF)
    0.468      clock_trunk_east (buf_16)
    1.0        five clkbuf_2 of balancing, then the tap
    0.73       two levels of the tree builder below the tap

Each ``buf_16`` stage took 0.55 to 0.72 ns, and the tree builder's two
levels below every tap and the gate copies at the leaves came on top. A
``buf_16`` is two stages inside; an ``inv_16`` is one. Stage delay was
measured on chains of five equal stages in OpenSTA, with distributed met3
or met4 wiring at the flow's estimate of its RC, at the slow corner with the
5% late derate:

==========  =====  ========  ========  ========  ==============
cell        layer  0.5 mm    1.0 mm    1.5 mm    slew at 1.5 mm
==========  =====  ========  ========  ========  ==============
buf_16      met3   0.365 ns  0.547 ns  0.728 ns  0.523 ns
buf_16      met4   0.306     0.437     0.564     0.374
clkbuf_16   met3   0.414     0.610     0.807     0.513
inv_16      met3   0.207     0.344     0.489     0.497
inv_16      met4   0.166     0.264     0.362     0.359
clkinv_16   met3   0.224     0.366     0.518     0.385
==========  =====  ========  ========  ========  ==============

Twice the width and spacing changed the estimate by under 5%, since the
driver, not the wire's resistance, sets a stage of this length on met3 or
met4. On met1 and met2, where trial 8's clock nets could route, a
millimetre has 5.7 times the resistance.

Fix
---

The tree is now built whole before the tree step (the specification,
section Clock trees, gives its parts and its budget):

- a root ``inv_16`` at the pin and three levels of ``inv_16`` hubs (2, 8 and
  32 hubs), each placed part of the way (0.45, 0.35, 0.5) to the centre of
  its group of taps, with a rule of twice the width and spacing on met3 and
  met4 (``create_ndr``, ``assign_ndr``);
- a ``clkbuf_16`` tap at the centre of each region of at most 600 sinks
  within 350 um (``CPMD_GATE_SPLIT_SIZE``, ``CPMD_GATE_SPLIT_DIAMETER``);
- below each tap, one copy of each clock gate with registers in the region,
  sized to ``sdlclkp_4``, and a ``clkbuf_8`` for the free registers, each at
  the centre of at most three leaves;
- a ``clkbuf_8`` leaf for at most 16 registers within 50 um
  (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``); the SRAM clock pins hang on
  a branch buffer with no leaf;
- ``pclk``: a ``clkbuf_16`` at the pin and four ``clkbuf_8`` leaves.

Chains of ``clkbuf_2`` ahead of early taps and branches balance the tree,
each pass legalized before the next is timed. The tree builder is handed
the two pin nets, finds one sink on each (CTS-0041) and adds nothing. The
trunk inverters are marked do-not-touch: without it,
``repair_clock_inverters`` added 113 clones at the hubs' loads.

Trials
------

Trial 8's placement, first form (tree 10a): regions of 400 sinks within 300
um, leaves of 20 within 60 um, gates beside the tap, rounding in the
balance. Insertion 3.502 ns at the slow corner (over by 2 ps): the chains
had been placed on one spot and grew longer once legalized. Setup repair
began at -10.4 ns, on gate copies whose enable nets (an ``o21ai_0`` driving
17 copies, 14 ns of slew) now reached taps across the block, and ended at
-0.220 ns.

Trial 10's placement, same form (tree 10b): 3.499 ns, and the hubs of the
last level drove up to five taps (0.373 pF), so that six tap inputs saw
0.507 ns of slew. A test session that builds the tree, legalizes and
balances it on the placed database, without timing repair, read these
other forms:

========================================  ==========  =======  ==========
form on trial 10's placement              insertion   skew     trunk slew
========================================  ==========  =======  ==========
regions 400/300, leaves 20/60, legalized  3.397 ns    0.277    0.507
hubs 2, 4, 8                              3.440       0.290    0.740
regions 600/350, leaves 16/50             3.431       0.315    0.490
regions 800/400, leaves 16/50             3.536       0.338    0.489
600/350, gates at their leaves (10c)      3.382       0.289    0.491
same, last hub share 0.7                  3.343       0.303    0.605
400/300, gates at their leaves            3.552       0.272    0.502
10c, tap of at most 16 branches           3.293       0.254    0.482
10c, tap of at most 12 branches (10d)     3.250       0.266    0.483
========================================  ==========  =======  ==========

Tree 10c is the form of flow/clock_trunk.tcl. Tree 10d split every tap of
10c that drove more than 12 branches; it was better after the tree step and
worse after global routing (below), and it is not in the script. The
latest path of 10c before balancing (slow corner, placement estimate):

::

    0.228 ns  core_clk (in), inv_16 root, 0.038 pF
    0.296     clock_trunk (inv_16, 0.351 pF)
    0.516     clock_trunk_1 (inv_16, 0.334 pF, slew 0.458 ns)
    0.396     clock_trunk_1_2
    0.404     clock_trunk_1_2_0
    0.648     clock_tap_69 (clkbuf_16, 19 loads, 0.273 pF)
    0.534     clock_gate_copy_193 (sdlclkp_4)
    0.319     clock_leaf_69_6_650 (clkbuf_8, 10 registers)
    3.342     u_correlator_3/fine_re[47]

The tap stage is 0.1 ns over its budget of 0.55 ns. In tree 10d the
latest path reaches its tap's input at 1.854 ns through the same first two
levels, the tap drives 10 loads (0.189 pF) in 0.577 ns, the gate copy 0.483
ns and the leaf 0.316 ns, 3.231 ns in all.

Results
-------

flow/check_clock_tree.py on the tree step's database (placement estimate;
both modes read the same figures; the old tree is the one of trial 8's
scripts, which trial 10's run also used):

======================  ==============  ==============  ==============  ==============  ==============
figure                  trial 8, old    trial 8, 10a    trial 10, old   trial 10, 10c   trial 10, 10d
======================  ==============  ==============  ==============  ==============  ==============
insertion, slow         4.658 ns        3.502           4.290           3.382           3.250
insertion, typical      2.664           2.029           2.450           1.969           1.893
insertion, fast         1.834           1.416           1.670           1.390           1.332
skew, slow              0.396           0.487           0.308           0.289           0.266
skew, typical           0.273           0.297           0.202           0.197           0.187
skew, fast              0.223           0.220           0.162           0.168           0.148
SRAM pins, slow         4.282 to 4.460  3.123 to 3.330  4.118 to 4.146  3.181 to 3.309  3.048 to 3.152
tree slew, slow         0.831           0.467           0.831           0.491           0.483
tree pins over 0.5 ns   415             0               92              0               0
clock pins, typical     0.389           0.129           0.340           0.118           0.118
pins over 150 ps        5,319           0               5,724           0               0
pclk insertion, slow    1.804           0.954           1.187           0.691           0.691
pclk skew, slow         0.058           0.120           0.007           0.009           0.009
pclk pin slew, typical  1.551           0.110           1.038           0.106           0.106
======================  ==============  ==============  ==============  ==============  ==============

Per branch at the slow corner (first cell below the pin that shares its
net):

=====================================  ===============
branch                                 sinks (ns)
=====================================  ===============
trial 8, clock_trunk_east_root         4.389 to 4.658
trial 8, clock_trunk_north_root        4.282 to 4.566
trial 8, clock_trunk_south_root        4.262 to 4.510
trial 8, clock_trunk_southeast_root    4.345 to 4.556
trial 10, clock_trunk_east_root        4.113 to 4.173
trial 10, clock_trunk_north_root       3.982 to 4.192
trial 10, clock_trunk_south_root       3.998 to 4.247
trial 10, clock_trunk_southeast_root   4.021 to 4.290
10c, clock_trunk_0 (west half)         3.093 to 3.382
10c, clock_trunk_1 (east half)         3.115 to 3.366
10d, clock_trunk_0 (west half)         2.984 to 3.250
10d, clock_trunk_1 (east half)         3.005 to 3.249
=====================================  ===============

Slack after the tree step (flow/cts.tcl):

==================  ==========  =========  ==========  =========
run                 setup slow  hold slow  setup fast  hold fast
==================  ==========  =========  ==========  =========
trial 8, old tree   -0.270 ns   +0.258     +3.626      +0.042
trial 10, old tree  +0.039      +0.185     +3.927      +0.048
trial 8, 10a        -0.220      +0.288     +4.026      +0.068
trial 10, 10c       +0.009      +0.426     +4.225      +0.058
trial 10, 10d       +0.012      +0.263     +4.215      +0.052
==================  ==========  =========  ==========  =========

Tree 10c holds 43 trunk inverters, 111 taps, 545 branches (302 gate copies),
959 leaves and 703 balancing buffers; setup repair started at -7.085 ns
(``clock_gate_copy_277/GATE``) and the tree step took 3 minutes 35 seconds on
three threads. Tree 10d has 126 taps and 547 balancing buffers, the rest
alike.

The check failed on trial 8's tree database as it should: 16 failures,
among them the insertion, the slew of 415 tree pins over 0.5 ns at the slow
corner, 5,319 clock pins over 150 ps at the typical corner and every
``pclk`` register.

Global route (grt 10c)
----------------------

Tree 10c was routed globally in a build folder of its own, with a
run-time copy of the global-route hook that keeps every clock net that
drives no register on met3 and met4 (``set_routing_layers -clock
met3-met4``) and the trunk nets on their rule, and strips the rule from
every other net as before. The flow's settings of trial 10 applied
(repair at global route, antenna repair with the route free of overflow).
Gcells over capacity fell from 4,912 at the fifth extra iteration to 33,
14, 2 and 1 at the 10th, 30th, 40th and 45th, and none were left:

::

    Total          2309246        707853           30.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6556552 um
    Global route: slow corner setup WNS -0.055 ns, TNS -0.110 ns
    Global route: slow corner hold WNS 0.420 ns, TNS 0.000 ns
    Global route: fast corner setup WNS 4.041 ns, TNS 0.000 ns
    Global route: fast corner hold WNS 0.052 ns, TNS 0.000 ns

The stage took 35 minutes on three threads (pin access 13, routing 6,
repair_design 9, antenna repair and its routes 4); antenna repair inserted
561 diodes and left 23 nets over the ratio (GRT-0243 twice). Trial 10's own
global route of the old tree ended without overflow too, at 6,425,894 um.

flow/check_clock_tree.py with global-route parasitics:

=======================  ==================  ==================
figure                   trial 10, old tree  trial 10, 10c
=======================  ==================  ==================
insertion, slow          4.400 ns            3.569 (over)
insertion, typical       2.508               2.062
insertion, fast          1.714               1.431
skew, slow               0.450               0.523
skew, typical            0.278               0.326
skew, fast               0.223               0.237
tree slew, slow          0.798 (1,118 over)  0.536 (5 over)
clock pins, typical      0.385, 6,504 over   0.130, none over
pclk, slow               1.314, skew 0.013   0.706, skew 0.005
pclk pin slew, typical   1.145               0.116
=======================  ==================  ==================

Routing added 0.187 ns to tree 10c's latest path. The first trunk level
(``clock_trunk_1``) rose from 0.334 to 0.393 pF and its inputs' slew from
0.458 to 0.533 ns, and antenna repair hung diodes on the trunk and the taps
(the root's net holds one, a third-level hub's net three, ``clock_tap_35``
four more loads than before, 0.285 pF). The slow-corner insertion misses
3.5 ns by 69 ps and five trunk pins miss the 0.5 ns limit by up to 36 ps;
the skew and the clock-pin slew at the typical corner pass.

The check first counted those diodes as sinks (skew 3.463 ns, earliest at
``ANTENNA_2294/DIODE``, on trial 10's own database); antenna diodes are now
left out of the sinks and of the branches.

Global route of tree 10d (grt 10d)
----------------------------------

The same route of tree 10d ended without overflow as well (6,533,520 um;
4,233 gcells over at the fifth extra iteration), with slack of -0.005 ns
(TNS -0.007 ns) for setup and +0.312 ns for hold at the slow corner, +4.090
and +0.049 ns at the fast corner. The hook skipped antenna repair
(FLW-0940, two gcells read as over) and left 712 nets over the ratio. The
tree check failed on it: insertion 3.831 ns and skew 0.981 ns at the slow
corner, and 0.928 ns of slew at ``clock_balance64672/A``. That pin is the
first of a balancing chain in the channel (x 904, y 1216 um), on the net of
the third-level hub ``clock_trunk_0_3_0``, which stands at y 783 um below
the lower macro row. The estimate draws that net straight across the
macro; the global route runs it round through a 60 um gap between two
columns. Tree 10c has the same crossing on fewer loads.

Not checked
-----------

Detailed routing and extraction were not run, so the limits on the final
layout with its SPEF are not shown. The next tree has to feed the channel's
taps from hubs above the lower macro row, through the gaps between the
columns, and gain on the tap stage (0.57 to 0.65 ns) and the first trunk
level (0.52 ns, 0.393 pF after routing).
