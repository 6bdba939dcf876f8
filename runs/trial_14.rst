Trial 14: the snapshot multiplexer out of the channel, buffers at the gaps
=========================================================================

Trial 12's sign-off left 684 pins over the slew limit at the slow corner and
its worst setup path on nets that cross the lower macro row. This trial finds
why, and moves the cause out of the placement.

Cause
-----

The 684 pins belong to 26 nets (read from trial 12's sign-off slew report
and its slow-corner SPEF in an OpenROAD session). Most are 0.50 to 0.56 ns
(median 0.561 ns), and diode pins make up most of the count. Every one of
the 26 nets runs between the south band and the channel, and 23 of them are
driven by a buffer that repair_design inserted:

=====================================  ==========  ==============  =========  =========  ========
net                                    driver      driver at (um)  loads at   routed     slew
=====================================  ==========  ==============  =========  =========  ========
``u_history/net62315``                 buf_8       1044, 721       y 1208     2,093 um   1.599 ns
``u_history/net66378``                 buf_16      1667, 775       x 1,101    1,037 um   1.1 ns
``u_history/net66525``                 buf_16      614, 778        x 1,092    1,198 um   1.0 ns
``net61146``                           buf_8       1851, 785       y 1,206    830 um     0.503 ns
=====================================  ==========  ==============  =========  =========  ========

Two things add up on these nets:

- The macros block met1 to met4 over 96% of their area, so a net that
  crosses the lower row must pass through one of the 60 um gaps (a strip at
  the west edge and three gaps between the columns) or the strip east of the
  macros. The gaps hold no rows, so no buffer can stand in them.
- repair_design buffers a net along its Steiner tree, which runs straight
  over the macros. A buffer that lands on a macro is legalized to a free
  site, and on trial 12 that was up to 560 um from its net. In the final
  database 187 buffers stand more than 200 um outside the box of their
  driver and loads, such as ``u_history/wire66379``, driven from
  (1,138, 771) and driving a load at (1,103, 1,206), which was legalized at
  (1,673, 777). The worst setup path of trial 13 runs through such a buffer
  (``u_survivor/wire64310``, 1.685 ns of slew at its input).

Trial 12 had 380 nets that cross the lower row, 264 of them in the history
unit. The history unit's snapshot multiplexer, which selects one of eight
30-bit words from the 240 snapshot register bits, stood in the channel,
while the snapshot registers load from the ACS in the south band, so all 240
register bits crossed the row. The gaps could not carry them all, and
global routing sent many round other gaps: in a session on trial 12's
global-route database, a connection of 571 um between its pins had a route
with 0.331 pF of wire, about 2 mm.

Fixes
-----

- flow/floorplan.tcl keeps the snapshot multiplexer (172 cells, the gates
  reached from the snapshot registers before a register or macro pin) out of
  the channel region with its registers. At placement, 179 nets cross the
  lower row, against 379 for trial 12's placement, and 55 of them come from
  the history unit.
- flow/gap_buffers.tcl, called from flow/route.tcl after the stock repair at
  global route: buffers more than 50 um outside the box of their driver and
  loads move back beside their drivers, nets that cross the row on a path
  longer than 500 um through their gap get a ``buf_8`` at the far mouth of
  the gap (and one at the near mouth where the driver is more than 125 um
  from it), buffers whose loads the gap buffers took over move again, and
  timing is repaired once more.
- The repair at global route keeps a setup margin of 0.2 ns.

Sessions on trial 12's global-route database, before the placement fix,
judged the two repair steps alone (slew pins over 0.5 ns at the slow corner
with global-route parasitics, before any further repair):

==================================  ==========  ===========  ==========
session                             setup WNS   slew pins    stray >50
==================================  ==========  ===========  ==========
trial 12 as routed                  -0.233 ns   337          --
stray buffers moved (345)           -0.310      700          --
gap buffers (500 on 347 nets)       -0.828      477          --
==================================  ==========  ===========  ==========

Moved alone, the buffers drive their nets' long wires at the size that
repair_design chose for a short one, and with the gaps full the new
buffers' nets took detours too. Both steps therefore need the placement fix
and a repair after them. repair_design cannot be that repair: after any
incremental route, it stopped with EST-0104 (inconsistent parasitics state)
in the flow, as it had after the diodes, so repair_timing follows instead.

Placement and clock tree
------------------------

Trial 14 runs the flow of commit 61f29fb from synthesis (the same netlist
as trial 12) with ``CPMD_GRT_REPAIR = 0`` (trial 14), and a second work tree
takes its clock-tree database through global route with
``CPMD_GRT_REPAIR = 1`` (trial 14g). Both use the committed thread counts. Trial 14's work tree differed from
commit 61f29fb only in code that does not run with ``CPMD_GRT_REPAIR = 0``
and in flow/floorplan.tcl's form before its two forward walks became one
procedure (both forms select the same 1,667 queue cells and 172
multiplexer cells, compared in one session on the floorplan database).

==============================  ===========  ===========
figure (slow corner)            trial 12     trial 14
==============================  ===========  ===========
nets across the lower row       379          179
of them from the history unit   264          55
placement setup WNS             -1.672 ns    -0.589 ns
placement setup TNS             -50.772 ns   -5.030 ns
clock tree, taps                126          94
clock tree, setup WNS           +0.002 ns    -0.001 ns
clock tree, hold WNS (fast)     +0.068 ns    +0.055 ns
insertion at the tree stage     3.564 ns     3.396 ns
skew at the tree stage          0.293 ns     0.242 ns
==============================  ===========  ===========

The crossing counts are read from the placed databases (nets with a pin
below the lower row and one in the channel, diodes left out). The clock
figures are flow/check_clock_tree.py's on the tree stage's database with
placement parasitics.

Global route
------------

The first global route of trial 14 had no gcell over capacity after 14
extra iterations (usage 34% on met1, 34% on met2, 27% on met3, 17% on
met4). The stock repair_design then took 11,476 s, against 3,243 s on
trial 12, for about the same work (13,011 slew violations found, 12,110
cells resized, 1,698 buffers in 3,538 nets, against 12,199, 11,418, 1,598
and 3,261). The incremental route after it met overflow and dropped the trunk
nets' rules one at a time, starting its overflow iterations again each
time, as an earlier trial did (the reason for ``CPMD_GRT_CLOCK_NDR`` in
flow/config.mk). It ended after 1,924 s (trial 12: 101 s) with 122 gcells
over capacity, 116 of them horizontal overflow in correlator 0's area
(x 300 to 500 um, y 600 to 800 um, its nets and the correlator words to
the lanes). repair_timing then started from -2.913 ns at the slow corner
with the 0.2 ns margin (299 endpoints, the worst in correlator 0), where
trial 12's started from -0.788 ns without one. It ended after 720 s at
+0.092 ns against the margin, with 6 endpoints short of it, and the
route after it took 228 s. After the stock repair, 224 buffers stood more
than 50 um outside the box of their driver and loads. The antenna repair
put 1,818 diodes in its first round, and its second round's route was
again dropping the trunk nets' rules when the run was stopped, so the
stage wrote no database. The snapshot
multiplexer itself stands beside its registers at the gap east of column 1
(median x 1,063 um, y 683 um), as intended. Trial 14g repeated trial 14's
stock repair row for row and was stopped before its own steps, since it
would have reached them well after the session had to land.

Global placement of trial 14 diverged (GPL-0324) and went back to its
iteration 368 at an overflow of 0.245, where trial 12's placement ended
normally. The denser placement that the divergence leaves is the likely
cause of the slow repair and of the overflow in correlator 0's area, but
that was not shown. Not checked yet:

- whether a region for the snapshot cells beside the ACS, or
  ``CPMD_GRT_CLOCK_NDR = 0``, lets the stage through;
- the gap buffers in the flow (trial 14g), which the sessions above judged
  only on trial 12's database.

Trial 12's database and figures stay the block's.
