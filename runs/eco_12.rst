Eco 12: a routed repair round on trial 12's final database
==========================================================

Trial 12's routed database (flow of commit b806087, runs/trial_12.rst)
read SIGNOFF OPEN on three rows: setup at the slow corner on one endpoint
(-0.160 ns), 684 pins over the 0.5 ns slew limit at the slow corner and one
SRAM output over its capacitance limit. Eco 12 gives flow/eco.tcl a repair
round and runs the final stage (``do-6_report``) again on a copy of that
database (``6_1_fill.odb``), with the router at 12 threads.

Cause of the slew misses
------------------------

The worst pins sit on nets of the history unit that cross the south SRAM
row: net ``u_history/net62315`` runs from a ``buf_8`` at (1048, 722) um,
below ``u_survivor/u_ring_ram_1``, to its loads in the channel at
(1051, 1209) um. The pins are 490 um apart, the routed wire holds 0.423 pF,
and the slew at the far end is 1.599 ns. Its twelve diodes add 12 fF; the
wire, not the diodes, is the cause (the pending row of trial 12 named the
diodes). Such nets must pass the SRAM row through the 60 um gaps, which
global routing had left at capacity.

The round
---------

Each form extracts the database with the kit's maximum rules (slow corner)
and minimum rules (fast corner) and the kit's resistance per via cut. On
trial 12's database this read what sign-off read: setup -0.160 ns,
684 pins over the slew limit and one over the capacitance limit.

============================  ==============  ==============  ==============
figure                        eco 12a         eco 12b         eco 12c
============================  ==============  ==============  ==============
repair margins (slew, cap)    20%, 20%        20%, 20%        none
layer adjustments             none            none            as at global
                                                              route
repair_design                 890 resized,    as 12a          53 resized,
                              336 buffers                     22 buffers
cells changed                 1,228           1,228           77
nets routed again             3,426           3,426           184
detailed route                1,663 s, 0      1,597 s, 0      482 s, 0
antenna rounds                stopped,        84, 8, 1 nets   15, 0 nets
                              DRT-0352        (1,126, 643,    (413 s)
                                              477 s); 1 left
whole round                   --              4,703 s         1,174 s
setup, slow (ns)              --              -2.831          -0.566
                                              (TNS -232.3)    (TNS -18.2)
hold, fast (ns)               --              -0.048          -0.066
                                              (TNS -0.205)    (TNS -0.538)
pins over slew, cap limit     --              1,428, 19       266, 0
============================  ==============  ==============  ==============

Eco 12a stopped in its first antenna round: the incremental global route of
the final stage's session ends with congestion (GRT-0115), the antenna
repair's own reroute then marked the guides congested, and the detailed
router refused them (DRT-0352, "Input route guides are congested"). Eco 12b
passes ``-allow_congestion`` to repair_antennas as well and wrote a
checkpoint after the round's detailed route.

Eco 12b completed, and made the design worse. 112 of the 3,426 rerouted
nets grew by more than twice their length plus 100 um, some to 4 mm; the
total wire grew from 4,976,520 to 5,292,160 um. The new worst setup path
runs through ``u_trellis/u_acs/g_destination[13].u_state/_0453_``, whose
driver was resized from ``nand2_2`` to ``nand2_4`` in place (moved 5 um):
its wire went from 162.6 um to 3,005.4 um, 0.550 pF with 2.234 ns of slew.
Legalization with every other cell locked moved resized cells by at most
57 um, so the detours come from the incremental global route, not from the
moves.

Global-route probes
-------------------

Probes stopped the round after the incremental global route and compared
the guides of the rerouted nets with their pins' bounding boxes
(``CPMD_ECO_PROBE``, on scratch copies):

=====================================  ========  ===========  ==========  =============
form                                   nets      guides (um)  pin boxes   over 3x+200um
=====================================  ========  ===========  ==========  =============
no margin, adjustments, incremental    184       112,574      40,634      39
no margin, adjustments, full route     184       112,346      40,634      39
=====================================  ========  ===========  ==========  =============

A full global route of every net gives the same guides as the incremental
one (and also ends with congestion), so the detours follow the routing
resources left round the SRAM row, not the incremental mode. The forms with
margins (3,426 nets) were stopped before their probe ended. Eco 12c takes
the form without margins: it changes only what misses now.

Eco 12c ended with no router violation, no antenna violation and no pin
over its capacitance limit, and cut the slew misses from 684 to 266 pins,
but its 184 rerouted nets found detours too: setup fell from -0.160 to
-0.566 ns and the fast corner's hold from +0.013 to -0.066 ns (the round's
own extraction). Even before routing, repair_design left 125 pins over the
limit on its estimates with the extracted values: it buffers a net from
its pins' Steiner tree, which crosses the SRAM, while the route passes
through a gap.

Eco 12d: capacitance and setup only
-----------------------------------

Eco 12d leaves repair_design out (``CPMD_ECO_REPAIR_DESIGN`` = 0): the one
driver over its capacitance limit (the SRAM output) gets a ``buf_4`` at its
pin that takes all its loads, setup is repaired by sizing with a 0.1 ns
margin, and hold only where it is negative. The round changed 4 cells and
routed 10 nets again (estimated setup +0.117 ns), and the detailed route
took 442 s with no violation left. The check after it then found 11 nets
over an antenna ratio, and two more antenna rounds (411 s and one more)
cleared them. The round took 1,544 s:

=============================  ==============  ==============
figure (round's extraction)    routed (trial   eco 12d
                               12)
=============================  ==============  ==============
setup, slow (ns)               -0.160          -0.265
                               (TNS -0.160)    (TNS -2.354)
hold, slow / fast (ns)         +0.135 / +0.013 +0.121 / +0.005
pins over slew limit           684             678
pins over capacitance limit    1               0
antenna nets                   0               0
=============================  ==============  ==============

The new worst setup path stays inside one ACS state,
``u_trellis/u_acs/g_destination[2].u_state`` from ``k5`` to ``metric[11]``:
the launching register's clock arrives at 3.393 ns and the capturing
register's at 2.570 ns, so 0.82 ns of the period goes to skew between two
registers of the same unit. The round's routes (the antenna rounds
rerouted nets beyond the ten) moved such paths by about 0.1 ns.

Outcome
-------

No form of the round improved the block as a whole, and the flow keeps
``CPMD_ECO_ROUNDS`` = 0; trial 12's final database stays the block's. What
the round showed:

- The extraction with the kit's maximum and minimum rules and its via
  resistances reads the routed database as sign-off does (setup -0.160 ns,
  684 and 1 pins over the limits on trial 12), so the final stage now
  reports with them.
- The slew misses come from detours round the south SRAM row, which the
  repair's estimated trees do not see; the capacitance miss can be cured
  by a buffer at the SRAM pin (eco 12c and 12d), at a cost in setup
  elsewhere.
- The ACS state's paths carry up to 0.82 ns of clock skew between their
  own registers at the slow corner; setup there is the first thing that
  any reroute disturbs.

The cure lies before routing: nets of the history unit that cross the
south SRAM row (buffers placed at the macro's edge by the repair at global
route, then 0.4 pF of wire through a gap), and the ACS states' clock
branches. Neither was changed in this run.
