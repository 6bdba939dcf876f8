Trial 12: the finished trees, repair at global route, antennas after detailed routing
=====================================================================================

Trial 12 is the first trial built from an empty build folder since trial
10, on a new machine. Its placement repeats trial 10's exactly (place 12:
WNS -1.672 ns, TNS -50.772 ns at the slow corner, HPWL 3.78e6 um after
legalization, global placement 911 s), since the floorplan and placement
scripts are unchanged and the flow SDC's only change (hold checks from
the scan inputs) does not act before the tree.

Clock tree
----------

Three trees were built on place 12, each on eight threads:

============================  ============  ============  ============
figure (slow corner)          cts 12a       cts 12b       cts 12
============================  ============  ============  ============
channel taps fed from         hubs below    own trunk,    own trunk,
                              the row,      riser on the  riser on the
                              gap mouths    root net      root net
taps                          111           111           126
insertion                     3.675 ns      3.596         3.564
skew                          0.301         0.261         0.293
tree slew, worst              0.734         0.558         0.506
tree pins over 0.5 ns         47            39            2
setup WNS after repair        +0.034        +0.031        +0.002
hold WNS, fast                +0.050        +0.050        +0.068
============================  ============  ============  ============

Cts 12a split the channel's taps from the rest below the trunk's first
level and placed their hubs at the mouths of the gaps. The first-level
hubs then drove up to five hubs, one of them 1.5 mm away in the channel,
and their inputs rose in 0.73 ns. A form of cts 12b with a second root
inverter on the pin net raised the pin's delay into the tree from 0.23 to
0.42 ns on every path, with 0.561 ns of slew at both roots' inputs (the
pin's driver model then saw 0.073 pF), so the channel's ``clkbuf_16`` riser
hangs on the root's output net instead. Cts 12b's latest path ran through a tap with 34
loads (0.368 pF, 0.558 ns of slew), behind which the balancing buffers
took 0.41 ns each. Cts 12 splits every tap with more than 12 branches
(``CPMD_TAP_BRANCHES``). Its two pins over 0.5 ns are the first-level
hubs' inputs on the root net.

Cts 12's latest sink at the slow corner is ``u_correlator_2/corr_quarter[72]``
(3.564 ns). Per branch, from flow/check_clock_tree.py on 4_cts.odb:

=======================  ===========  ===========  ===========
branch                   slow (ns)    typical      fast
=======================  ===========  ===========  ===========
clock_trunk_0 (west)     3.310-3.564  1.874-2.033  1.291-1.411
clock_trunk_1 (east)     3.353-3.564  1.913-2.063  1.326-1.446
clock_trunk_channel      3.271-3.554  1.891-2.069  1.318-1.454
SRAM clock pins          3.388-3.509  1.936-2.034  1.341-1.425
pclk                     0.681-0.691  0.390-0.397  0.271-0.275
=======================  ===========  ===========  ===========

Register clock pins see at most 0.118 ns at the typical corner (none over
150 ps).

Global route
------------

Grt 12a (the tree of cts 12b) stopped after the antenna repair, in a
second ``repair_design`` meant for the slews that the diodes add:

::

    [INFO GRT-0015] Inserted 21 diodes.
    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

Its first route had no overflow (6,575,734 um), and the stock repair had
found 2,661 slew and 7 capacitance violations and inserted 468 buffers in
2,438 nets (695 s). The second repair was dropped; the stock
``repair_design`` now works to 80% of the slew and capacitance limits
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20, set by the hook), so that the
diodes' load finds margin.

Grt 12 (the tree of cts 12) ran the stock repair with the margin:

::

    [INFO RSZ-0034] Found 12199 slew violations.
    [INFO RSZ-0036] Found 37 capacitance violations.
    [INFO RSZ-0038] Inserted 1598 buffers in 3261 nets.
    Took 3243 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
    [INFO RSZ-0094] Found 105 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    Global route: 674 nets break an antenna rule before repair
    Global route: antenna repair took 137 s, 2657 diodes in all
    Global route: 8 nets break an antenna rule after repair
    Global route: first route, 0 gcells over capacity
    Global route: after repair_design, 1 gcells over capacity

==========================  ===============  ===============
figure                      grt 10b          grt 12
==========================  ===============  ===============
gcells over, first route    0                0
setup WNS, slow (ns)        -0.113           -0.186
setup TNS, slow (ns)        -0.363           -0.560
hold WNS, slow (ns)         +0.226           +0.230
hold WNS, fast (ns)         +0.069           +0.050
pins over slew, slow        --               364
pins over capacitance       --               1
antenna nets after repair   15               8
core_clk insertion, slow    4.400 (tree 8)   3.760
core_clk skew, slow         0.450            0.496
tree slew, worst            0.798            0.534
stage time                  21 min 23 s      about 66 min
==========================  ===============  ===============

The clock figures are flow/check_clock_tree.py's with global-route
parasitics. Every register clock pin stays under 150 ps at the typical
corner (worst 0.129 ns). The five tree pins over 0.5 ns are the inputs of
the east first-level hub's loads (``clock_trunk_1_1/A`` 0.534 ns). The
congestion map is runs/images/grt_12_congestion.png: the ACS area and the
lanes' edges are the busiest, and the channel's mouths no longer stand
out.

The margin cost 54 minutes of repair and 0.073 ns of setup against grt
10b. The worst setup path runs from ``u_correlator_0/term_second`` through
the buffered select tree of the quarter-word multiplexers to
``corr_quarter[155]`` (80 pins, -0.186 ns). Its launch clock arrives at
3.54 ns and its capture clock at 3.06 ns. The worst hold path at the slow
corner is now ``scan_in[2]`` into a lane's SCD pin at +0.230 ns, which the
flow's hold repair reached through the flow SDC (trial 10b: -0.114 ns at
sign-off).

Detailed route (route 12)
-------------------------

The router took the design from 70,963 violations after its first
iteration to none after the 19th, in 3,970 s on 12 threads, and
flow/detail_route.tcl wrote the routed database before the antenna
repair. That repair then found 79 nets over the ratio, and its three
rounds of diodes and incremental routes left 5, 1 and no nets (957, 531
and 347 s). The stage took 1 h 37 min.

Final stage and extraction (final 12)
-------------------------------------

The final stage's own extraction (flow/eco.tcl, no repair round) read:

::

    ECO routed: slow corner setup WNS 0.087 ns, TNS 0.000 ns
    ECO routed: slow corner hold WNS 0.114 ns, TNS 0.000 ns
    ECO routed: fast corner setup WNS 4.369 ns, TNS 0.000 ns
    ECO routed: fast corner hold WNS 0.012 ns, TNS 0.000 ns
    ECO routed: 0 nets break an antenna rule

The first sign-off run on this layout failed the grid group: the 55 clock
trunk cells had no supply nets, since ``global_connect`` passes by cells
marked do-not-touch (ODB-0383). The final stage now connects them (commit
b806087), and final 12 was written again from the same routed database
(``do-finish``, ``do-gds``); a test session on the first final database
showed the 220 open supply pins fall to none.

flow/check_clock_tree.py on the final database with its SPEF:

=======================  ===========  ===========  ===========
figure                   slow         typical      fast
=======================  ===========  ===========  ===========
insertion (ns)           3.626        2.086        1.453
skew (ns)                0.666        0.371        0.259
clock_trunk_0 (west)     3.082-3.474  1.736-1.986  1.195-1.383
clock_trunk_1 (east)     3.126-3.626  1.785-2.086  1.247-1.453
clock_trunk_channel      2.960-3.280  1.715-1.894  1.194-1.324
SRAM clock pins          3.080-3.267  1.768-1.878  1.233-1.314
tree slew, worst         0.486        0.334        0.270
clock pins over 150 ps   --           0 of 7,298   --
pclk insertion (ns)      0.672        0.386        --
pclk skew (ns)           0.011        0.008        --
=======================  ===========  ===========  ===========

Insertion and skew miss their limits at the slow corner only. Against
the global-route estimate the channel's trunk arrived 0.3 ns earlier once
routed on met3 and met4 at its wider rule, and the east branch 0.13 ns
later, while the balancing chains had been set from placement estimates.

Sign-off (final 12)
-------------------

``signoff run signoff/cpmd.toml -j 6`` on final 12 (commit 9aae29f, whose
pending list holds the three rows below) took 2,231 s and read SIGNOFF FAIL. Every group passed
except these:

==============  ==============================================================
group           misses
==============  ==============================================================
slack           setup in ``func`` at the slow corner: -0.160 ns on one of
                16,100 endpoints, ``u_input/symbol_count[1]`` to
                ``u_registers/core_rdata[17]`` (pending)
electrical      slew over 0.5 ns on 684 pins at the slow corner, 51 typical,
                23 fast (both modes), worst 1.599 ns on a net of the history
                unit with 11 diodes; capacitance of one SRAM output,
                ``u_history/u_snapshot_ram`` ``dout0[8]``, 29.65 fF against
                27.56 fF at the slow and typical corners (pending)
record          runs/signoff.csv still held trial 8's figures; it now holds
                this run's
==============  ==============================================================

::

    SIGNOFF FAIL cpmd (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Slack per mode and corner, from the sign-off timing reports:

=====  ============  ==========  ========
mode   corner        setup (ns)  hold (ns)
=====  ============  ==========  ========
func   ss_100C_1v60  -0.160      +0.215
func   tt_025C_1v80  +3.424      +0.101
func   ff_n40C_1v95  +4.336      +0.054
shift  ss_100C_1v60  +12.424     +0.215
shift  tt_025C_1v80  +15.750     +0.101
shift  ff_n40C_1v95  +17.132     +0.053
=====  ============  ==========  ========

The ``clocks`` group passes, ``pclk`` included, and so do antenna, drc,
lvs, routing, grid, ir (0.349% on each rail, 6.28 and 6.29 mV, at 116 mW
with the edge feed points), gatesim, equiv, crossings and mutants. The
shift mode's hold from the scan inputs, -0.114 ns in trial 10b, is now met
at every corner. The first run on the layout before the supply fix failed
the grid group as well (220 open supply pins), and its ir group, and it
read the same timing and electrical figures.

The scan shift simulation passed on the final netlist of the first final
database (8 chains, 434 s), whose cells and signal nets equal those of
final 12. The hand-off views of final 12 passed every read-back check
(``make check-views``).

The slew misses sit on nets that the antenna repair after detailed routing
hung with several diodes each, behind small drivers, after the last
``repair_design``. The setup miss is a path from the input unit to the
APB register file, which the flow's own extraction read at +0.087 ns.
Both need a routed repair round (resizing the drivers, or buffering the
nets that carry diodes), which flow/eco.tcl does not yet run.

With runs/signoff.csv holding these figures, the same run on the same
layout (commit 3c12b7a, 2,346 s) read:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN cpmd (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults
