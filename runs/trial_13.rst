Trial 13: make signoff from a clean checkout
============================================

Trial 13 is ``make signoff`` run in a fresh clone of commit a893ff8 (the
flow of trial 12, b806087, with documents after it) into an empty build
folder, timed with ``/usr/bin/time``. The machine ran the routed repair
trials of runs/eco_12.rst beside it, with up to 12 router threads each.

Stage times
-----------

==========================  ============
stage                       wall time
==========================  ============
macro views, synthesis      2 min 47 s
floorplan, power grid       1 min
placement                   21 min
clock tree                  3 min 44 s
global route with repair    57 min 14 s
detailed route, antennas    78 min 18 s
final stage, GDS, picture   about 5 min
clock check (final)         failed
==========================  ============

``make signoff`` stopped after 2 h 55 min 11 s at its clock check
(flow/check_clock_tree.py on the final database with its SPEF), which
failed on insertion (3.602 ns against 3.5 ns) and skew (0.619 ns against
0.6 ns) at the slow corner, the listed miss of trial 12 (3.626 and 0.666).
Make then ran none of the targets after it, and not the sign-off run. The
rest of the project's own checks ran with ``make -k`` in the same folder
and passed in 961 s: the committed cases equal a fresh run of the
generator, the placed floorplan and scan targets, the supply feed points,
the scan shift through all 8 chains (385 s), the four-state simulation and
the 12 read-back checks of the views. The Makefile now runs the own checks
with ``-k`` and the sign-off run after them, and fails at the end if any
of them failed.

A second result, not a repeat
-----------------------------

Placement repeated trial 12 exactly (the same ``3_place.odb``). The clock
tree stage reported the same figures as cts 12 (126 taps, setup +0.002 ns,
hold +0.068 ns at the fast corner), and its database differs from cts 12's
in its bytes only: the same 154,014 instances with the same cells, places
and orientations, and the same connections on all 114,055 nets (compared
by an odb session). Global routing with its repair then parted: 158,088
instances against trial 12's 158,282, 2,647 of them with another cell or
place, and 756 nets connected otherwise. From there the results part:

===============================  ===============  ===============
figure                           trial 12         trial 13
===============================  ===============  ===============
global route, setup slow (ns)    -0.186           -1.147
                                 (TNS -0.560)     (TNS -1.730)
global route, hold fast (ns)     +0.050           +0.041
global route overflow            none (first)     none
detailed route                   3,970 s          3,242 s
antenna nets before repair       79               90
antenna rounds                   79, 5, 1, 0      90, 7, 0
final, setup slow (ns, flow's    +0.087           -0.894
typical extraction)
final, hold fast (ns, same)      +0.012           -0.016
core_clk insertion, skew (slow)  3.626, 0.666     3.602, 0.619
sign-off setup, func, slow (ns)  -0.160, 1 of     -1.546, 4 of
                                 16,100           16,100 (TNS
                                 endpoints        -1.856)
sign-off hold, worst (ns)        +0.053           +0.018
sign-off slew, pins over         684 / 51 / 23    623 / 102 / 47
(slow / typical / fast)
sign-off capacitance, pins over  1 (29.65 fF)     1 (29.4 fF)
sign-off verdict                 OPEN             FAIL (record)
===============================  ===============  ===============

The global route stage runs on eight threads (detailed routing on twelve),
and its result is not repeatable from run to run on this machine: the
same clock-tree database gave a global-route setup 0.96 ns apart. Its
cause in the stage (the router's threads or the repair's) was not found
in this run. The worst setup
endpoint is the same in both (``u_input/symbol_count[1]`` to
``u_registers/core_rdata[17]``). Trial 12 is the better of the two, and
the block's figures stay trial 12's.

Sign-off
--------

``signoff run signoff/cpmd.toml -j 4`` on trial 13's final database, in
the clean clone at a893ff8 after the own checks, took 2,305 s and read
SIGNOFF FAIL: 27 groups pass; slack and electrical are open on the pending
rows (the figures in the table); record failed, since runs/signoff.csv
holds trial 12's setup figure (-0.160 ns, allowed -0.416 to +0.096 ns) and
trial 13 read -1.546 ns. Drc, lvs, routing, antenna, grid, ir, clocks,
gatesim and the rest pass as on trial 12.
