Integration notes
=================

``cpmd`` is a flat sky130hd block of 2,796.22 by 1,758.96 um that the chip
places beside the timing recovery, the frame synchronizer and the APB
interconnect. Eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros stand in two
rows along its north edge, and the logic fills the south band below them.
Samples enter on the west edge, decisions leave on the east edge, and the APB,
``pclk`` and the test ports sit on the south edge. Signals route on met1 to
met4 inside the block, and the supplies are met5 straps that you feed at
their west and east ends. The ports and registers are given in the interface
description, and the function and its timing in the specification.

Each figure below names the run it comes from, as listed in the run table
(Runs). The final layout is release 1.1: release 1.0's flow built again
from its stage inputs (rebuild 2: the route stage, then five rounds of the
routed ECO), then ECO 1, which ties the reset pins of the held crossing
data and both reset flags high and splits one slow reset net with a buffer
(eco/eco1, runs/eco1.rst). Its sign-off (signoff/cpmd_eco1.toml) reads
SIGNOFF PASS: setup and hold are met at every corner and mode, and no pin
is over a slew, capacitance or fanout limit. Release 1.0 (runs/clean_1.rst)
has the same ports, pins and outline, but the reset-crossing faults that
ECO 1 mends. Figures from trials 8, 12 and 15 and from finals 16, 16g, 17b
and 18c describe those development layouts only.

Clocks and resets
-----------------

=============  ========  =========  ==============================  =================================================
clock          ``func``  ``shift``  pin                             tree inside the block
=============  ========  =========  ==============================  =================================================
``core_clk``   12.8 ns   40 ns      west edge, southwest corner     ``inv_16`` root and trunk, ``clkbuf_16`` taps,
                                                                    clock gate copies, ``clkbuf_8`` leaves
``pclk``       40 ns     40 ns      south edge                      ``clkbuf_16`` at the pin, ``clkbuf_8`` leaves
=============  ========  =========  ==============================  =================================================

``core_clk`` (78.125 MHz) must come from the clock divider of the chip.
``pclk`` (25 MHz) is asynchronous to it in ``func``, and the block
synchronizes each crossing, so the two clocks need no relation at the top. In
``shift`` both pins take the single 25 MHz shift clock of the tester, and the
shift constraints time the two clocks together (see Scan and test).

All port budgets count from the mean clock arrival at the registers of the
block, so the clock of each neighbour must be balanced to that arrival at
each corner. The arrival is given under Clock latency. The SRAM clock pins
are left out of the mean. The ``core_clk`` tree is built to keep insertion at
or below 3.5 ns and skew at or below 0.6 ns over all sinks, the SRAM clock
pins included (specification, section Clock trees).

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock domain. They need no relation to
each other, and either may be asserted alone. Each reset also clears the
handshake state of the other domain through a synchronized flag, so its
minimum length covers cycles of the other clock as well (specification,
section Resets).

=================  ============================  =================================  =====================================
reset              minimum assertion             block leaves reset on              bound in ``func``
=================  ============================  =================================  =====================================
``core_rst_n``     16 ``core_clk`` cycles        the second rising ``core_clk``     12.8 ns from the pin, no hold check
                   (204.8 ns)                    edge after the pin rises
``presetn``        4 ``pclk`` cycles (160 ns)    the second rising ``pclk`` edge    40 ns from the pin, 6.4 ns to the
                                                 after the pin rises                core's flag, no hold check
=================  ============================  =================================  =====================================

Start the first APB access no earlier than the third ``pclk`` cycle after
``presetn`` rises. Because the release is synchronized inside the block, you
need not time the reset pins against their clocks at the top.

Clock latency
-------------

Insertion is counted from the block's clock pins, the delay of the
``sky130_fd_sc_hd__buf_2`` driver model into the root included, so balance
your tree to the pin and do not count that driver again. The figures are
flow/check_clock_tree.py's on release 1.1 with its extracted parasitics
(``func`` and ``shift`` alike); insertion and skew are within their limits
of 3.5 ns and 0.6 ns at every corner, and no pin of the tree is over 0.5 ns
of slew (worst 0.450 ns at the slow corner). The routed ECO balanced the
tree again on its extraction of the routed wires, and two of its rounds put
a trunk inverter and a tap buffer on other cells (specification, section
Clock trees):

=============  =========  ================  =========  ==================
clock, corner  earliest   latest            skew       SRAM clock pins
=============  =========  ================  =========  ==================
core_clk, ss   2.720 ns   3.294 ns          0.573 ns   2.882 to 3.127 ns
core_clk, tt   1.585      1.886             0.300      1.679 to 1.786
core_clk, ff   1.115      1.311             0.196      1.167 to 1.241
pclk, ss       0.664      0.670             0.007      --
pclk, tt       0.380      0.385             0.005      --
pclk, ff       0.263      0.268             0.004      --
=============  =========  ================  =========  ==================

Port budgets
------------

Each port delay counts from the mean arrival of its clock at the registers
of the block, at each corner. Inputs are driven by a
``sky130_fd_sc_hd__buf_2`` and outputs carry 20 fF. Both clocks have 0.38 ns
of setup and 0.05 ns of hold uncertainty, with on-chip derates of 0.95 early
and 1.05 late. The last column is the clock period less the largest external
delay, which is what the block keeps for its path between the pin and its
register before the 0.38 ns of uncertainty is taken off (7.32 ns for the
sample ports, for example).

=========================================================  ============  =========  ==========  ==========  =========
ports                                                      clock         mode       input       output      left to
                                                                                    delay       delay       the block
                                                                                    (min, max)  (min, max)
=========================================================  ============  =========  ==========  ==========  =========
``smp_valid``, ``smp_i``, ``smp_q``, ``smp_ready``         ``core_clk``  ``func``   0, 5.1 ns   0, 5.1 ns   7.7 ns
``dec_ready``, ``dec_valid``, ``dec_data``, ``dec_count``  ``core_clk``  ``func``   0, 6.4 ns   0, 6.4 ns   6.4 ns
``apb_*``                                                  ``pclk``      ``func``   0, 18 ns    0, 18 ns    22 ns
``scan_in``, ``scan_en``, ``test_mode``                    ``core_clk``  ``shift``  0, 20 ns    --          20 ns
``scan_out[6:0]``                                          ``core_clk``  ``shift``  --          0, 20 ns    20 ns
``scan_out[7]``                                            ``pclk``      ``shift``  --          0, 20 ns    20 ns
=========================================================  ============  =========  ==========  ==========  =========

The budgets assume the following of the neighbours:

- The register that drives an input is clocked at the mean arrival of the
  block, and its clock-to-output and the wire to the pin take at most the
  maximum input delay.
- The register that an output drives needs at most the maximum output
  delay for the wire from the pin, its logic and its setup time.
- Data at an input changes no earlier than the clock arrival (minimum 0),
  and the path from an output to the receiving register covers that
  register's hold time (minimum 0).
- Each input is driven at least as strongly as by a ``buf_2``, and each
  output sees at most 20 fF of wire and pins. Where a route is longer,
  place a buffer near the pin.

In ``func`` the scan inputs are a false path and ``scan_en`` and
``test_mode`` must be held at 0. In ``shift`` the functional ports are not
timed, because all registers load their scan inputs and the neighbouring
blocks shift as well.

Input conditions
----------------

The detector is coherent. The carrier recovery ahead of it must hold the
received carrier phase within about :math:`\pm\pi/64` of one of the 16 state
phases, or the error rate rises sharply (specification, section Signal
model). Samples are 10-bit two's complement at two per symbol, at
(n + 1/4)T and (n + 3/4)T. After an alignment change, allow a few hundred
symbols for the detector to lock again before you judge the decisions.

Software sets the index alignment with ``CTRL.INDEX_PHASE``, which takes
effect at the next block boundary, and the sample pairing with
``CTRL.SAMPLE_PHASE``, where each change drops one sample. The quality
records give a growth figure for each block of 256 symbols, which falls when
the detector loses lock.

Decision output
---------------

The frame synchronizer must read ``dec_count``. Bytes hold four symbols
except the last byte of a chunk released by the deadline with fewer than 32
stored symbols, which happens only below one symbol in 64 cycles or when the
source stops. The latency bound of 2,600 cycles holds with ``dec_ready``
high, and with a sink that takes one byte every 16 cycles while the source
runs at full rate.

Physical
--------

The core is sized by a starting utilization of 45% at an aspect ratio of
1.6 (specification, section Floorplan). It runs from 10.12, 10.88 to
2,786.22, 1,748.96 um (2,776.10 by 1,738.08 um), which leaves a margin of
10.12 um on the west edge, 10.88 um on the south edge and 10.00 um on the
east and north edges. The south band holds the logic up to y 787.0 um,
10 um below the lower macro row.

Signals route on met1 to met4, and met5 carries only the ``VDD`` and
``VSS`` straps. The abstract obstructs met1 to met4 over the whole block, so
no signal of the chip can cross the block on those layers.

Pin map
~~~~~~~

The floorplan assigns each group of ports to an edge and a range along it.
``core_clk`` and ``core_rst_n`` are held to the lowest 40 um of the west
edge, the sample ports to the west edge from 40 um up to the top of the
south band (787 um), and the decision ports to the east edge below 787 um.
All other ports are on the south edge east of x 40 um. The pin placer sets
each pin within its range after global placement, and the pins do not move
in later stages. Pins on the west and east edges are met3 rectangles of 0.8
by 0.3 um, and pins on the south edge are met2 rectangles of 0.14 by
0.485 um.

The table is generated by flow/pin_map.py from the placed database of the
current flow (commit a1adf5b). Positions are pin centres in um from the
die's lower left corner, along y on the west and east edges and along x on
the south edge, and a bus gives the range of its bits. To generate the table
from the final database, run:

::

    openroad -python -exit flow/pin_map.py --odb build/flow/results/sky130hd/cpmd/base/6_final.odb

=====  ====================  =========  =====  ================
edge   port                  direction  layer  position (um)
=====  ====================  =========  =====  ================
west   ``core_clk``          input      met3   38.4
west   ``core_rst_n``        input      met3   39.8
west   ``smp_valid``         input      met3   275.1
west   ``smp_ready``         output     met3   294.1
west   ``smp_i[9:0]``        input      met3   492.7 to 670.8
west   ``smp_q[9:0]``        input      met3   503.5 to 666.7
south  ``apb_pwrite``        input      met2   40.7
south  ``apb_paddr[11:0]``   input      met2   41.6 to 95.0
south  ``apb_pwdata[31:0]``  input      met2   42.5 to 100.5
south  ``apb_psel``          input      met2   43.5
south  ``apb_pready``        output     met2   48.1
south  ``apb_penable``       input      met2   50.8
south  ``apb_pslverr``       output     met2   51.8
south  ``apb_prdata[31:0]``  output     met2   56.4 to 119.8
south  ``presetn``           input      met2   61.9
south  ``scan_in[7:0]``      input      met2   75.7 to 2694.0
south  ``scan_en``           input      met2   76.6
south  ``pclk``              input      met2   95.9
south  ``test_mode``         input      met2   101.4
south  ``scan_out[7:0]``     output     met2   1341.6 to 1429.0
east   ``dec_data[7:0]``     output     met3   628.7 to 661.3
east   ``dec_valid``         output     met3   677.6
east   ``dec_ready``         input      met3   679.0
east   ``dec_count[2:0]``    output     met3   680.3 to 700.7
=====  ====================  =========  =====  ================

Macros
~~~~~~

Each macro is 479.78 by 397.50 um. The four columns stand 540.04 um apart
with a gap of 60.26 um west of each column, so the last column ends at
x 2,170.28 um and the strip east of it holds standard cells. The lower row
spans y 797.00 to 1,194.50 um and the top row y 1,349.00 to 1,746.50 um,
which leaves a channel of 154.50 um between the rows and 2.46 um between
the top row and the north edge of the core. Rows end 10 um from each macro,
and the gaps west of the columns hold no rows.

The origin is the lower left corner of the placed macro. Only port 0 of each
macro is used, so ``clk0`` is the only clock pin. It is a met4 pin on the
edge that faces the channel, driven by a branch buffer of the ``core_clk``
tree with no leaf level. ``clk1`` is tied low and ``csb1`` high.

=====================================  =====  ====================  ===========  ======================
instance                               row    origin (um)           orientation  ``clk0`` centre (um)
=====================================  =====  ====================  ===========  ======================
``u_history/u_snapshot_ram/u_macro``   top    70.38, 1,349.00       R0           99.81, 1,349.53
``u_history/u_quality_ram/u_macro``    lower  70.38, 797.00         MX           99.81, 1,193.97
``u_survivor/u_ring_ram_0/u_macro``    top    610.42, 1,349.00      R0           639.85, 1,349.53
``u_survivor/u_ring_ram_1/u_macro``    lower  610.42, 797.00        MX           639.85, 1,193.97
``u_survivor/u_ring_ram_2/u_macro``    top    1,150.46, 1,349.00    R0           1,179.89, 1,349.53
``u_survivor/u_ring_ram_3/u_macro``    lower  1,150.46, 797.00      MX           1,179.89, 1,193.97
``u_survivor/u_ring_ram_4/u_macro``    top    1,690.50, 1,349.00    R0           1,719.93, 1,349.53
``u_survivor/u_ring_ram_5/u_macro``    lower  1,690.50, 797.00      MX           1,719.93, 1,193.97
=====================================  =====  ====================  ===========  ======================

The flow uses run-time copies of the SRAM views. The LEF gets an antenna
gate area of 0.06 um² on each input pin, and the Liberty loses the 0.04 ns
pin slew limit that no driver meets (the constraints hold those pins to
0.5 ns instead). The SRAMs have a typical view only, which all corners read
with a 10% derate, so each figure on a path into or out of an SRAM is an
estimate at the slow and fast corners.

Power
~~~~~

The supply pins are ``VDD`` and ``VSS``, on met5 only. Each is a set of
horizontal met5 straps that run across the core from x 10.12 to
2,786.22 um. The ``VSS`` straps are centred at y 24.48 um and at steps of
27.2 um up to 1,738.08 um (64 straps), and the ``VDD`` straps at y 38.08 um
and at steps of 27.2 um up to 1,724.48 um (63 straps). The met5 straps cross
the macros and connect to the met4 ``vccd1`` and ``vssd1`` rings of each
macro.

==========================  ===========  ==========  ===============  =========================================
layer                       direction    width (um)  pitch of each    extent
                                                     net (um)
==========================  ===========  ==========  ===============  =========================================
met1                        horizontal   0.48        5.44             rails on the row boundaries, ``VDD`` and
                                                                      ``VSS`` alternating
met4                        vertical     1.6         27.14            north of y 787 um, ``VSS`` first at
                                                                      x 23.69 um, ``VDD`` 13.57 um east of it
met4, south band            vertical     1.6         108.56           below y 787 um, one strap in four of
                                                                      each net (26 a net)
met5                        horizontal   1.6         27.2             whole core, ``VDD`` 13.6 um above
                                                                      each ``VSS`` strap
==========================  ===========  ==========  ===============  =========================================

The south band keeps one met4 strap in four because the via stacks of each
strap block met2 and met3 in all rows. With about 0.1 uA of load for each
micrometre of met1 rail, a rail between straps 108.56 um apart drops about
0.04 mV (specification, section Floorplan). Straps that continue north
through a gap between macro columns keep their part above the band. The met4
positions are those of the placed database of the current flow.

You must feed both nets at the west and east end of every met5 strap,
because the chip has no metal above met5 to cross the block with. The IR
check assumes these feed points and no others. They lie 1 um inside the
strap ends, at x 11.12 and 2,785.22 um, which gives 126 points on ``VDD``
and 128 on ``VSS``. The strap ends lie 10.12 um (west) and 10.00 um (east)
inside the die edge, so your met5 must reach across the margin of the block
to each end. ``make check-power-sources`` compares the feed points in the
sign-off configuration with the final database.

The workload draws 115 mW at the typical corner (release 1.1 sign-off), about
64 mA on each rail at 1.8 V, so each feed point carries about 0.5 mA on
average. Each SRAM counts 4 mW in the drop analysis.

=====  ==============================================  ========================  ===============
rail   run                                             feed                      static drop
=====  ==============================================  ========================  ===============
VDD    release 1.1 sign-off IR check                   both ends of each met5    0.35% (6.23 mV)
                                                       strap
VSS    release 1.1 sign-off IR check                   both ends of each met5    0.34% (6.17 mV)
                                                       strap
=====  ==============================================  ========================  ===============

These figures include the south band's met4 straps at their wider pitch.
The drop limit is 3% of the 1.60 V supply of the slow corner (48 mV) on
each rail, and it covers the block and the grid of the chip together, since
the drops add. With the block's measured drop, the grid of the chip may
therefore add about 41.8 mV on each rail between the supply and the strap
ends.

Fill and antennas
~~~~~~~~~~~~~~~~~

The rows carry tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``) from the
floorplan, and filler cells (``sky130_fd_sc_hd__fill_1`` to ``fill_8``) fill
the free sites after detailed routing. The flow inserts no metal density
fill, so any density fill over the area of the block is left to the chip.

Antenna diodes are inserted at two points. At global route, the repair
runs with a 30% margin on the ratio in up to five rounds, followed by an
incremental route, when every route of the stage so far has left at most 10
gcells over capacity. After detailed routing, up to three more rounds insert
diodes where the routed wires break the rule, and each round routes the
changed nets again. The routed ECO repeats the second kind after its own
detailed route. Release 1.1 holds 2,356 diodes
(``sky130_fd_sc_hd__diode_2``); the first round of its routed ECO, whose
route of every net left 312 nets over the ratio, took them to none in
three passes, the second round needed one pass, the routes of the third to
fifth left none, and so did ECO 1's route (runs/eco1.rst). The sign-off
antenna check finds none. Release 1.0 held 2,292 (runs/clean_1.rst).

Scan and test
-------------

In ``func``, hold ``scan_en`` and ``test_mode`` at 0. Sign-off and the timing
models assume it. In ``shift``, drive both to 1, which selects the scan
inputs, opens all clock gates and deselects the SRAMs. Drive ``core_clk`` and
``pclk`` from the single 25 MHz shift clock of the tester with the same
waveform, and hold ``core_rst_n`` and ``presetn`` high, because with
``test_mode`` high the reset synchronizers pass the pins straight to their
flops. The budgets of the test ports in ``shift`` are given under Port
budgets.

The block has eight chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 6 hold ``core_clk`` flops only. Chain 7 holds ``core_clk`` flops,
then the lockup latch ``scan_lockup_latch`` (a ``sky130_fd_sc_hd__dlxtn_1``)
and then the 56 ``pclk`` flops. The latch is open while ``core_clk`` is low,
so the first ``pclk`` flop sees the new bit half a shift cycle after the
``core_clk`` edge. The lengths below are those of the placed database of the
current flow, which has 7,353 scan flops as final 8 had.

=======  =========================================  =====
chain    clock                                      flops
=======  =========================================  =====
0        ``core_clk``                               920
1 to 6   ``core_clk``                               919
7        ``core_clk`` (863), then ``pclk`` (56)     919
=======  =========================================  =====

The chains are stitched by location after global placement. The
``core_clk`` flops are split by x into eight strips, chain 0 the westernmost,
and each chain starts at the southernmost flop of its strip, near the test
ports. The ``pclk`` flops close chain 7. The flow writes the order of each
chain to ``scan_chains.txt`` among its results. ``make scan-shift`` shifts a
pattern through all eight chains of the final netlist in simulation, and it
passed on final 8 (eight chains, 225 s).

In the trial 8 sign-off run, hold from ``scan_in`` in ``shift`` was missed at
all three corners, by 0.114 ns at the slow corner (``scan_in[6]``), 0.100 ns
at the typical corner and 0.058 ns at the fast corner. The constraints of the
flow have since kept the hold checks from the scan inputs, so that its hold
repair works on them.

Hand-off views
--------------

The views for chip integration are written from the final database, after
the GDS stage, into one folder of the build, ``build/views``. Each view has
a log under ``build/views/logs`` whose first line is the command that wrote
it. You rebuild them with ``make views`` and read each one back with
``make check-views``. Both run after ``make gds`` and together take about
eleven minutes on two threads (views 8). The views of release 1.1 come
from ``make eco1-views`` (``make eco1-check-views`` reads them back), which
writes the same files from ECO 1's results into ``build/eco1/views``, with
the ECO's constraints. ``make signoff`` writes and reads them back too, and
on release 1.1 every read-back check passed (12 of 12, runs/eco1.rst).

======================================  ==========================================================
file                                    contents
======================================  ==========================================================
``cpmd.gds``                            the final layout with filler cells, as judged by sign-off
                                        (a copy of the GDS of the final stage)
``cpmd.lef``                            the abstract, with the die as its size, each signal pin
                                        on its edge and layer as placed, ``VDD`` and ``VSS`` on
                                        met5, and obstructions over met1 to met4
``cpmd.v``                              the final netlist without supply pins and without the
                                        cells that have no signal pin (fill, taps, decaps)
``cpmd_supply.v``                       the final netlist with ``VDD`` and ``VSS`` and every
                                        cell, for layout-versus-schematic at the top
``cpmd_CORNER.spef``                    the parasitics extracted at the corner
``cpmd_func_CORNER.lib``                the timing model of the ``func`` mode at the corner, with
                                        clock pins and their insertion, setup and hold of each
                                        input, clock-to-output of each output, and pin
                                        capacitances
``cpmd_func.sdc``, ``cpmd_shift.sdc``   the constraints of each mode as written back by the
                                        timer on the final netlist
======================================  ==========================================================

Corners
~~~~~~~

=================  ====================================  ========================================
corner             standard cells                        parasitic rules
=================  ====================================  ========================================
``ss_100C_1v60``   ``sky130_fd_sc_hd__ss_100C_1v60``     maximum OpenRCX rules of the PDK
``tt_025C_1v80``   ``sky130_fd_sc_hd__tt_025C_1v80``     nominal OpenRCX rules of the PDK
``ff_n40C_1v95``   ``sky130_fd_sc_hd__ff_n40C_1v95``     minimum OpenRCX rules of the PDK
=================  ====================================  ========================================

The final extraction of the flow uses the single set of rules of the
platform, which lies between the nominal and maximum rules of the PDK, so
its SPEF is not one of the views.

Timing models
~~~~~~~~~~~~~

Each model is written by an OpenROAD run that loads only its corner and that
corner's SPEF, because with several corners loaded the fast model took the
slow clock-to-output (views 8), which would hide hold misses at the
receiving registers of the top. The models are written from the ``func``
constraints without ``set_driving_cell``, since the timer would otherwise
count the driving cell of the clock port into each arc. ``scan_en`` and
``test_mode`` are held low as in sign-off.

You will find no arc on 42 input ports in the models of views 8. They are
``scan_en`` and ``test_mode`` (held low), ``scan_in[7:0]`` (a false path in
``func``), and the 32 APB inputs that no cell reads (``apb_paddr[1:0]``,
``apb_pwdata[31:2]``). ``core_rst_n`` and ``presetn`` have setup arcs only,
because their hold check is dropped. Each clock pin carries the insertion
delay of its tree. Because of the ``core_clk`` tree, the hold requirement of
a ``core_clk`` input at the port is positive and its setup requirement can
be negative (views 8, ``smp_q[8]`` needs 1.083 ns of hold at the fast
corner). Balance ``core_clk`` to the block as described under Clocks and
resets, and time the ports with the model of each corner.

Constraints
~~~~~~~~~~~

The SDC views are the committed constraints as the timer applies them on the
final netlist, with all corners and their SPEF loaded. The port delays name
as their reference pin the register clock pin that is nearest to the mean
arrival at all corners, and the test ports are held as in sign-off. The
views need no helper script and no environment variable. The SRAM derates
name the SRAM's typical library,
``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib``, so read that Liberty
file with the views.

Read-back checks
~~~~~~~~~~~~~~~~

``make check-views`` fails on any of the following.

=========  ===================================================================================
view       check
=========  ===================================================================================
GDS        differs from the GDS of the final stage, has another top cell than ``cpmd``, or
           reaches outside the die
LEF        does not read into OpenROAD without a warning, has another size than the die, lacks
           a port of the RTL, has a pin off the edge that the floorplan assigns or with other
           shapes than the final DEF, has a supply pin off met5, or obstructs other layers
           than met1 to met4
netlist    the ports of either netlist differ from those of ``cpmd`` in the RTL (names,
           directions and widths), with ``VDD`` and ``VSS`` added in the supply netlist
Liberty    does not read into OpenSTA without a warning, lacks a port, lacks the setup and
           hold arcs of an input or the clock-to-output arc of an output that the
           constraints time, has another nominal temperature and voltage than its corner,
           or has a slowest clock-to-output that does not fall from the slow to the fast
           corner
SPEF       leaves the driver of a net with a load unannotated on the netlist view
SDC        gives a warning when read on the netlist view, sources a file or reads a
           variable, or has no clock on a clock port of the design
=========  ===================================================================================
