Clock tree and global route, first trial
========================================

The placed block of run "place 2" (commit 21a88a7) was taken through the
clock tree and global routing with the hooks of flow/cts.tcl,
flow/clock_trunk.tcl and flow/route.tcl. Detailed routing was not started,
because global routing overflowed and the tree missed its limits.

Clock tree
----------

The stock tree builder put its root at the die centre, so the port's driving
cell drove a 2.2 mm wire (3.6 ns slew), and reached 8.4 ns of insertion and
3.5 ns of skew. The designed trunk that replaced it has four buf_16 roots at
the southwest port, a north branch up the strip west of column 0 and east
along the channel to the SRAMs and the channel registers, and branches of
its own for the east strip and the south band, with 924 balancing buffers
ahead of early taps. flow/check_clock_tree.py measured, late arrivals with
derates, equal in ``func`` and ``shift``:

======  ==========================  ==================  =================  ==========
corner  insertion (limit 3.5 ns)    skew (limit 0.6)    SRAM clock pins    clock slew
======  ==========================  ==================  =================  ==========
slow    5.554 ns, fails             0.985 ns, fails     4.57 to 5.29 ns    1.088 ns
fast    2.174 ns                    0.443 ns            1.73 to 2.02 ns    0.584 ns
======  ==========================  ==================  =================  ==========

The check fails as it should with ``--max-insertion 2.0 --max-skew 0.3`` at
the fast corner. Cause of the miss: trunk stages take 0.55 to 0.87 ns at the
slow corner (about 0.45 ns/mm at best), gated registers lie up to 3.2 mm from
the entry, every clock gate adds 0.35 to 0.47 ns and the tree behind it 1.1
to 1.5 ns, because each gated group (a correlator alone has 384 flops over
0.56 x 0.55 mm) is spread wide. After the tree and repair, with placement
parasitics: slow setup WNS -0.273 ns (TNS -5.449 ns), slow hold +0.281 ns,
fast hold +0.032 ns after 76 hold buffers.

Global route
------------

::

    [ERROR GRT-0116] Global routing finished with congestion.
    overflow 13,366: met1 4,929, met2 6,622, met3 954, met4 861

.. image:: images/grt_1_congestion.png

9,350 overflowing gcells lie over the SRAMs, where met1 to met4 have no
capacity, 1,096 in the channel and 841 in the gaps between columns; the south
band is nearly clean. The placer had put compare-array state logic, decision
words and register counters into the channel and the east strip, and their
nets to the south band must cross the macro band through 60 um gaps. Lowering
the layer adjustments from 0.45/0.35/0.1/0.1 to 0.3/0.2/0.1/0.1 changed
little (22.8k against 23k overflow at iteration 15), which confirms that the
placement, not the reserves, is the cause. With global-route parasitics and
no repair, slow setup was -4.22 ns, on state logic in the channel.

Next run
--------

Keep the channel to the traceback, bank select and ring control by a region,
hold the trellis in the south band, and keep each gated group compact; then
route again. The 3.5 ns insertion limit needs those compact groups, and
possibly a clock entry nearer the centre of the logic, which the
specification does not allow; it stays open.
