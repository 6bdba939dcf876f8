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

The GDS, LEF, Liberty, netlist, SPEF and SDC views are not built yet; they
come with the routed block.
