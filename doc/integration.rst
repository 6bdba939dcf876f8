Integration notes
=================

This page is for the chip team that places ``cpmd`` beside the timing
recovery, the frame synchronizer and the APB interconnect. The ports are in
the interface description (doc/interface.rst) and the timing in the
specification (doc/spec.rst).

Clocks and resets
-----------------

``core_clk`` (78.125 MHz) enters at the southwest corner and must come from
the chip's clock divider with the neighbours balanced to the block's mean
register arrival, because all port budgets count from that arrival. ``pclk``
(25 MHz) enters on the south edge and is asynchronous to ``core_clk``; the
block synchronizes everything that crosses. In ``shift`` both clocks run at
40 ns from one tester clock, and the shift constraints time them together.

Both resets are asynchronous, active low, and need no relation to each
other. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and
``presetn`` for at least 4 ``pclk`` cycles. Start the first APB access no
earlier than the third ``pclk`` cycle after ``presetn`` rises.

Input conditions
----------------

The detector is coherent: the carrier recovery ahead of it must hold the
received carrier phase within about :math:`\pm\pi/64` of one of the 16 state
phases, or the error rate rises sharply (see the specification's signal
model). Samples are 10-bit two's complement at two per symbol, at (n + 1/4)T
and (n + 3/4)T. After an alignment change, allow a few hundred symbols for
the detector to lock again before judging the decisions.

Software sets the index alignment with ``CTRL.INDEX_PHASE`` (it takes effect
at the next block boundary) and the sample pairing with
``CTRL.SAMPLE_PHASE`` (every change drops one sample). The quality records
give a growth figure per block of 256 symbols that falls when the detector
loses lock.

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

Samples enter on the west edge, decisions leave on the east edge, and APB and
the test ports sit on the south edge. Signals use met1 to met4; the block's
grid uses met4 and met5, and the top joins it on met5. Each SRAM counts
4 mW in the drop analysis, and the 3% drop limit of the block is shared with
the chip's own grid, since the drops add.

The flow makes run-time copies of the SRAM views (flow/make_macros.py): the
LEF gets antenna gate areas on its inputs and the Liberty loses the 0.04 ns
pin slew limit that no driver meets. The SRAMs have a typical view only, so
every figure on a path into or out of them is an estimate at the slow and
fast corners.

Hand-off views
--------------

The views for chip integration are written from the final database, after
the GDS stage, into one folder of the build, ``build/views``. Each view has
a log under ``build/views/logs`` whose first line is the command that wrote
it. You rebuild them with ``make views`` and read each one back with
``make check-views``; both run after ``make gds``, and the two together take
about eleven minutes on two threads.

======================================  ==========================================================
file                                    contents
======================================  ==========================================================
``cpmd.gds``                            the final layout with fill, as signed off (a copy of the
                                        final stage's GDS)
``cpmd.lef``                            the abstract: the die as its size, every signal pin on
                                        its edge and layer as placed, ``VDD`` and ``VSS`` on met5,
                                        obstructions over met1 to met4
``cpmd.v``                              the final netlist without supply pins and without the
                                        cells that have no signal pin (fill, taps, decaps)
``cpmd_supply.v``                       the final netlist with ``VDD`` and ``VSS`` and every
                                        cell, for layout-versus-schematic at the top
``cpmd_CORNER.spef``                    the parasitics extracted at the corner
``cpmd_func_CORNER.lib``                the timing model of the ``func`` mode at the corner:
                                        clock pins with their insertion, setup and hold of
                                        each input, clock-to-output of each output, pin
                                        capacitances
``cpmd_func.sdc``, ``cpmd_shift.sdc``   the constraints of each mode as written back by the
                                        timer on the final netlist
======================================  ==========================================================

Corners
~~~~~~~

=================  ====================================  ========================================
corner             standard cells                        parasitic rules
=================  ====================================  ========================================
``ss_100C_1v60``   ``sky130_fd_sc_hd__ss_100C_1v60``     the kit's maximum OpenRCX rules
``tt_025C_1v80``   ``sky130_fd_sc_hd__tt_025C_1v80``     the kit's nominal OpenRCX rules
``ff_n40C_1v95``   ``sky130_fd_sc_hd__ff_n40C_1v95``     the kit's minimum OpenRCX rules
=================  ====================================  ========================================

The SRAMs have a typical view only, which every corner reads, so each figure
on a path into or out of an SRAM is an estimate at the slow and fast
corners. The flow's own final extraction uses the platform's single set of
rules, which lies between the kit's nominal and maximum ones, so its SPEF is
not one of the views.

Timing models
~~~~~~~~~~~~~

Each model is written by an OpenROAD run that loads only its own corner and
that corner's SPEF. With several corners loaded, the fast model took the slow
clock-to-output, which would hide hold misses at the receiving registers of
the top. The models are written from the ``func`` constraints without
``set_driving_cell``, since the timer would otherwise count the driving cell
of the clock port into every arc. ``scan_en`` and ``test_mode`` are held low
as in sign-off.

You will find no arc on 42 input ports: ``scan_en`` and ``test_mode`` (held
low), ``scan_in[7:0]`` (a false path in ``func``), and the 32 APB inputs that
no cell reads (``apb_paddr[1:0]``, ``apb_pwdata[31:2]``). ``core_rst_n`` and
``presetn`` have setup arcs only, because their hold check is dropped. Each
clock pin carries the insertion delay of its tree. Because of the
``core_clk`` tree, the hold requirement of a ``core_clk`` input at the port is
positive and its setup requirement can be negative, while ``pclk`` has no
tree. Balance ``core_clk`` to the block as the clock section above describes
and time the ports with the model of each corner.

Constraints
~~~~~~~~~~~

The SDC views are the committed constraints as the timer applies them on the
final netlist, with every corner and its SPEF loaded. The port delays name
the register clock pin that is nearest to the mean arrival at every corner
as their reference pin, and the test ports are held as in sign-off. The
views need no helper script and no environment variable. The SRAM derates
name the SRAM's typical library, ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib``,
so read that Liberty file with the views.

Read-back checks
~~~~~~~~~~~~~~~~

``make check-views`` runs flow/check_views.py, which fails on any of the
following.

=========  ===================================================================================
view       check
=========  ===================================================================================
GDS        differs from the final stage's GDS, has another top cell than ``cpmd``, or reaches
           outside the die
LEF        does not read into OpenROAD without a warning, has another size than the die, lacks
           a port of the RTL, has a pin off the edge that flow/floorplan.tcl assigns or with
           other shapes than the final DEF, has a supply pin off met5, or obstructs other
           layers than met1 to met4
netlist    the ports of either netlist differ from those of ``cpmd`` in the RTL (names,
           directions and widths), with ``VDD`` and ``VSS`` added in the supply netlist
Liberty    does not read into OpenSTA without a warning, lacks a port, lacks the setup and
           hold arcs of an input or the clock-to-output arc of an output that the
           constraints time, or has another nominal temperature and voltage than its corner;
           the slowest clock-to-output must fall from the slow to the fast corner
SPEF       leaves the driver of a net with a load unannotated on the netlist view
SDC        gives a warning when read on the netlist view, sources a file or reads a
           variable, or has no clock on a clock port of the design
=========  ===================================================================================
