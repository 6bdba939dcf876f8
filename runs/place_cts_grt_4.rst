Channel region, gate copies and global route, second and third trials
======================================================================

The first trial (cts_grt_1.rst) overflowed global routing by 13,366 because
trellis and register logic sat in the channel and the gaps beside the macro
columns, and its clock tree reached 5.55 ns of insertion and 0.99 ns of
skew. Two further trials were run on the same floorplan. Neither was routed
in detail, since both still overflowed at global route.

Trial 3 (place 3, cts 3, grt 3)
-------------------------------

An exclusive region held the survivor and history units in the channel and
the gaps during global placement. Routability-driven placement diverged with
the region in place::

    [INFO GPL-1012] Total routability artificial inflation: 1191882.94 (+153.59%)
    [ERROR GPL-0307] RePlAce divergence detected

so it was turned off (PLACE_DENSITY 0.55). A soft blockage over each gap
was counted as fixed area inside the region (GPL-0301, 114.8%), so the
gaps joined the region instead. The flow files of this trial were not
committed; they lie between ee237ce and a65b3c0.

The clock tree copied each clock gate for every cluster of at most 40
registers within 150 um, and gave the SRAM clock pins taps of their own.
On the placed design of the first trial this cut insertion from 5.554 to
5.214 ns; on place 3 the tree reached 4.965 ns and skew fell to 0.521 ns
(slow) and 0.221 ns (fast), within the 0.6 ns limit.

Global route overflowed by 11,258. 22,351 of the report's net mentions were
survivor nets: the scan swap had destroyed and recreated 1,642 survivor and
history flops outside the region's group, so the ring control registers
were placed in the south band, and the gaps filled with survivor logic.

Trial 4 (place 4, cts 4, grt 4, commit 4c39330)
-----------------------------------------------

Fixes, each from the reading above:

- flow/scan_replace.tcl puts each swapped flop back into its group
  (5,234 cells in the region against 3,943).
- The gaps keep no rows (1,220 row segments cleared), and the region is the
  channel alone.
- PLACE_DENSITY 0.50.
- The south-east trunk branch drops its repeater.
- The correlators' fine rotations and the tree metrics became packed
  vectors (commit 1bfbe8d), so that the sign-off comparison with the RTL
  pairs flops by their RTL names (see below).

.. image:: images/place_4.png

============================  =================  ==================
figure                        trial 3            trial 4
============================  =================  ==================
placed WNS / TNS (slow)       -1.566 / -10.23    -1.742 / -134.38
after tree and repair         -0.125 / -1.24     -1.136 / -77.02
fast hold after repair        +0.033             +0.016
insertion slow / fast (ns)    4.965 / 1.935      4.659 / 1.816
skew slow / fast (ns)         0.521 / 0.221      0.324 / 0.179
global-route overflow         11,258             3,882
============================  =================  ==================

Clock figures are from flow/check_clock_tree.py on 4_cts.odb with
placement parasitics, equal in ``func`` and ``shift``. Slack figures are
the flow's, with placement parasitics.

Global route of trial 4::

    met1  706654  334483  47.33%  5 / 1 / 1690
    met2  703539  278508  39.59%  1 / 6 / 1142
    met3  597033  218002  36.51%  4 / 0 / 807
    met4  378006   72067  19.07%  1 / 2 / 243
    [ERROR GRT-0116] Global routing finished with congestion.

.. image:: images/grt_4_congestion.png

The overflow is local to column 2: 1,136 in the channel, 1,300 over the
lower macro of column 2 (mostly vertical) and 853 over its upper macro
(mostly horizontal), and 218 in the south band below it. The survivor logic
packs the channel at column 1 and 2, and its nets to a group of logic south
of the lower row cross that macro rather than turn through the gaps.

The worst setup paths after the tree run from the de-tilted sample pair
in the sample input unit to the fine rotation registers of correlator 3
(-1.136 ns), a broadcast of 40 bits to four correlators across the south
band with the rotation's adder in the same cycle.

Trial 5 (place 5, cts 5, grt 5)
-------------------------------

The nets of the worst gcells of trial 4 were read from its route: most were
the inputs of the history unit's 240-bit metric snapshot, whose flops the
region had put in the channel at column 2 (x 1,300 to 1,450 um) while their
data come from the ACS just south of the lower row, so each crossed the
lower macro. The snapshot flops now stay out of the region (4,994 cells in
it); nothing else changed (commit 58b820e).

============================  =================  ==================
figure                        trial 4            trial 5
============================  =================  ==================
placed WNS / TNS (slow)       -1.742 / -134.38   -1.823 / -106.82
after tree and repair         -1.136 / -77.02    -1.210 / -64.64
fast hold after repair        +0.016             +0.023
insertion slow / fast (ns)    4.659 / 1.816      4.719 / 1.852
skew slow / fast (ns)         0.324 / 0.179      0.389 / 0.209
global-route overflow         3,882              1,596
============================  =================  ==================

::

    met1  705864  322802  45.73%  3 / 1 / 489
    met2  703539  279406  39.71%  0 / 4 / 667
    met3  597033  219701  36.80%  3 / 1 / 359
    met4  378006   72923  19.29%  1 / 4 / 81

.. image:: images/grt_5_congestion.png

What is left lies in the channel at columns 2 and 3 (580), over the lower
macros of columns 2 and 3 (551) and in the gap west of column 3 (130): the
survivor's count-cycle queue and read registers packed there, and their
nets to the south band. Detailed routing was not started.

Clock insertion
---------------

Three designs of the tree missed the 3.5 ns limit at the slow corner:
the first trunk (5.554 ns), the trunk with gate copies and SRAM taps
(4.965 ns on place 3, 4.659 ns on place 4), and copies of at most 24
registers within 100 um (5.029 ns against 5.214 ns on the same placement,
for 1,740 more delay buffers, not kept). A path to a gated register at the
far end of the south band passes the port and its driver (0.36 ns), two
trunk stages (1.4 to 2.0 ns), the region tap (0.42 ns), two or three levels
of the tree builder (0.9 to 1.2 ns) and the gate with its registers (0.5 to
0.76 ns); each stage costs 0.3 to 0.8 ns at ss, 1.60 V, 100 C. The
balancing then delays every other branch to the latest. The limit stays
open with 4.659 ns as the best figure.

RTL comparison
--------------

``signoff run --only size,structure,crossings,equiv,rtl,gatesim`` on the
placed design of the first trial passed size, structure, crossings, equiv
and gatesim, and failed rtl: "670 of 7755 registers' next states differ
from the RTL", all in the correlators and the trellis level tree. Synthesis
had split the unpacked arrays fine_re, fine_im and node_metric into words of
its own width and renamed their flops, so same-named flops held other
angles. A simulation of each correlator netlist against its RTL from 35,000
random register states found no difference. The arrays are now packed
vectors, and on the placed design of trial 4 the same run passes all five
checks, rtl with 7 of 7 items.

Not run
-------

Detailed routing, antenna repair after detailed routing, fill, GDS, the
full sign-off run, the final clock-tree check and the scan shift of a final
database. Static IR drop was not analysed.

Next run
--------

Spread the survivor logic along the channel (a density target for the
region, or a region per pair of ring macros, so that the count-cycle queue
does not pack at columns 2 and 3), and register the de-tilted sample pair
once more beside each correlator for the setup miss.
