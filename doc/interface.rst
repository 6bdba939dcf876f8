CPMD interface
==============

This page gives what is seen at the ports and registers of ``cpmd``. The
function behind them, the numbers and the cycle timing are in the
specification (doc/spec.rst).

Ports
-----

=================  ====  =====  ==========  ===================================================
port               dir   width  edge        description
=================  ====  =====  ==========  ===================================================
``core_clk``       in    1      southwest   detector clock, 78.125 MHz
``core_rst_n``     in    1      southwest   core reset, active low, asynchronous assertion
``smp_valid``      in    1      west        sample offered
``smp_ready``      out   1      west        sample taken in this cycle if ``smp_valid`` is high
``smp_i``          in    10     west        in-phase sample, two's complement
``smp_q``          in    10     west        quadrature sample, two's complement
``dec_valid``      out   1      east        decision byte offered
``dec_ready``      in    1      east        decision byte taken in this cycle if ``dec_valid``
``dec_data``       out   8      east        four symbols u (0..3), earliest in bits 1:0
``dec_count``      out   3      east        valid symbols in ``dec_data`` (1 to 4)
``pclk``           in    1      south       APB clock, 25 MHz, asynchronous to ``core_clk``
``presetn``        in    1      south       APB reset, active low, asynchronous assertion
``apb_paddr``      in    12     south       byte address; bits 1:0 are ignored
``apb_psel``       in    1      south       APB select
``apb_penable``    in    1      south       APB enable
``apb_pwrite``     in    1      south       APB write
``apb_pwdata``     in    32     south       APB write data
``apb_prdata``     out   32     south       APB read data, valid with ``apb_pready``
``apb_pready``     out   1      south       APB ready
``apb_pslverr``    out   1      south       APB error, valid with ``apb_pready``
``scan_en``        in    1      south       scan shift enable, 0 in ``func``
``test_mode``      in    1      south       test mode, 0 in ``func``
``scan_in``        in    8      south       scan chain inputs
``scan_out``       out   8      south       scan chain outputs
=================  ====  =====  ==========  ===================================================

Symbol :math:`u` stands for the CPM symbol :math:`a = 2u - 3`. Sample
values are in units of 1/512 of full scale.

Samples
-------

A sample is transferred at the rising edge of ``core_clk`` in a cycle where
``smp_valid`` and ``smp_ready`` are high. ``smp_ready`` is low in the cycle
after each transfer, so the block takes at most one sample every two cycles,
which is the full rate of two samples per symbol. It is also low while the
core is in reset and while the survivor ring is full. ``smp_valid`` may be
high without a transfer, and ``smp_i`` and ``smp_q`` need only be valid while
``smp_valid`` is high. Samples are paired in order of transfer; the second of
each pair forms a symbol.

Decisions
---------

A byte is transferred at the rising edge of ``core_clk`` in a cycle where
``dec_valid`` and ``dec_ready`` are high. While ``dec_valid`` is high and
``dec_ready`` low, ``dec_data`` and ``dec_count`` hold. Bytes carry the
symbols in order, with none missing or repeated. ``dec_count`` is 4 except in
the last byte of a chunk released with a count that is not a multiple of 4,
which happens only when the source delivers fewer than 32 symbols in about
2,070 cycles or stops; the unused high bits of such a byte are 0. The receiver
must take the symbols of each byte as ``dec_count`` says and not assume byte
alignment across chunks.

Latency: with ``dec_ready`` high, each symbol's byte is transferred at most
2,600 cycles after the transfer of the symbol's second sample, at any input
rate. A source that stops still has all its symbols delivered within that
time.

Registers
---------

The APB slave follows AMBA APB with wait states and ``PSLVERR``. Every listed
register, ``ID`` and ``CLEAR`` included, and both memories are served by the
core, so an access to any of them while the core is in reset ends with
``PSLVERR``. Accesses to the core cross to ``core_clk`` and take at most 12
``pclk`` cycles from the setup phase to the cycle with ``apb_pready``. Decode
errors (an address not listed, a write to a read-only address) end in the
first access cycle.

==============  =========  ======  =====================================================
address         name       access  fields
==============  =========  ======  =====================================================
0x000           ID         RO      0x43504D44
0x004           CTRL       RW      bit 0 SAMPLE_PHASE, bit 1 INDEX_PHASE; others read 0
0x008           STATUS     RO      bits 10:0 ring fill (:math:`S - K`, with :math:`S` and
                                   :math:`K` taken up to two cycles apart), bit 16
                                   traceback running, bit 17 input stopped by the full
                                   ring (:math:`S - K` at 1,528 or more)
0x00C           SYMBOLS    RO      symbols formed since core reset (:math:`n`), 32 bits
0x010           RELEASES   RO      bits 15:0 normal releases, bits 31:16 deadline releases
0x014           DROPS      RO      bits 15:0 dropped samples, bits 31:16 cycles in which
                                   the full ring holds ``smp_ready`` low (each cycle
                                   after one with :math:`S - K` at 1,528 or more)
0x018           CLEAR      WO      any write clears RELEASES and DROPS; reads give 0
0x400..0x7FC    SNAPSHOT   RO      snapshot memory, 256 words
0x800..0xBFC    QUALITY    RO      quality memory, 256 words
==============  =========  ======  =====================================================

Reads of unused bits give 0. A write to a read-only address, and any access
to an address not listed, ends with ``PSLVERR`` and has no effect. The counters
wrap. ``CTRL`` is written whole.

Snapshot word :math:`8(b \bmod 32) + j` holds metrics :math:`2j` (bits 14:0)
and :math:`2j+1` (bits 30:16) after the last step of block :math:`b`. Quality
word :math:`b \bmod 256` holds the block's growth (bits 23:0, signed), its
best state (bits 27:24) and its index phase (bit 28). ``SYMBOLS`` divided by
256 is the block being written, so the newest complete entries are those of
the block before it. After a core reset both memories read their old contents
until written again.

Where requests meet
-------------------

==================================================  ==========================================
case                                                outcome
==================================================  ==========================================
``CTRL.SAMPLE_PHASE`` changes while samples flow    the first sample transferred after the
                                                    register changes in the core is dropped;
                                                    it lies among the samples transferred
                                                    from the access's setup phase up to the
                                                    first one after ``apb_pready``, and which
                                                    one is free
``CTRL.INDEX_PHASE`` changes                        takes effect at the first block boundary
                                                    whose symbol 255 is formed after the
                                                    change; a write within about 12 ``pclk``
                                                    cycles of such a symbol may take that
                                                    boundary or the next
CLEAR and a counter event in one cycle              the clear wins and the event is not
                                                    counted
APB read of a snapshot or quality word while it     returns the old or the new word; which is
is written                                          free
``core_rst_n`` asserted during an access to the     the access ends with ``PSLVERR``; if the
core                                                core had already served it, it may instead
                                                    end normally with the served data, and
                                                    does so when the core served it three
                                                    ``pclk`` cycles or more before the reset;
                                                    a write may take effect before the reset,
                                                    which then clears it, and nothing of the
                                                    access is done after the reset
access starting while the core is in reset          ends with ``PSLVERR``, no effect (the
                                                    first access after ``presetn`` included)
access starting in the first three ``pclk`` cycles  ends with ``PSLVERR`` or is served; which
after ``core_rst_n`` rises (the ``pclk`` cycle in   is free
which it rises is the first)
access starting in the fourth ``pclk`` cycle after  served normally
``core_rst_n`` rises, or later
``presetn`` asserted during an access               the access is abandoned; a write that
                                                    reached the core takes effect, if at all,
                                                    within three ``core_clk`` cycles after
                                                    ``presetn`` falls
first access after ``presetn`` ends                 served normally, no earlier access is
                                                    replayed
``core_rst_n`` asserted while samples or bytes are  the transfer in that cycle does not
offered                                             happen; ``smp_ready`` and ``dec_valid``
                                                    are low until the core leaves reset; bytes
                                                    not yet sent are lost
first cycle after the core leaves reset (the cycle  ``smp_ready`` may be high; the first
that begins on the second rising edge of            sample transferred is sample 0 of symbol
``core_clk`` after ``core_rst_n`` rises)            0; from the next cycle ``smp_ready``
                                                    follows the rules above
==================================================  ==========================================

Resets
------

=============  ====================================  =========================================
reset          minimum length                        clears
=============  ====================================  =========================================
core_rst_n     16 ``core_clk`` cycles (204.8 ns)     the core domain and the detector state
presetn        4 ``pclk`` cycles (160 ns)            the APB slave's handshake and responses
=============  ====================================  =========================================

Each may be asserted alone, at any time, or with the other. Both clocks must
run through each reset's minimum length and its release, because each domain
takes the other's reset from its port. The core leaves
reset on the second rising edge of ``core_clk`` after ``core_rst_n`` rises,
and the APB slave on the second rising edge of ``pclk`` after ``presetn``
rises. The first APB setup phase may therefore come in the third ``pclk``
cycle after ``presetn`` rises, not earlier.
