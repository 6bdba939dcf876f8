CPMD detector specification
===========================

The ``cpmd`` block is one reduced-state detector for quaternary multi-h
continuous phase modulation (CPM) with a 3RC frequency pulse and modulation
indices that alternate between 4/16 and 5/16. It takes two complex samples per
symbol from the timing-recovery block and delivers hard symbol decisions,
packed four to a byte, to the frame synchronizer. A receiver chip carries two
of these blocks, one for each diversity channel.

The block is built flat on sky130hd. It runs from ``core_clk`` at 78.125 MHz
(12.8 ns) and has an APB slave on ``pclk`` at 25 MHz, asynchronous to
``core_clk``. It holds eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros:
six form the survivor ring and two keep per-block metric snapshots and quality
records. The ports and registers are given in the interface description
(doc/interface.rst); this document gives the function, the numbers and the
timing from which the RTL, the reference model and the testbench are written.

Throughput is one symbol every four ``core_clk`` cycles (19.53 Msym/s,
39.06 Mbit/s). The decision latency is at most 2,600 cycles from the transfer
of a symbol's second sample to the transfer of the byte that holds its
decision.

Signal model
------------

Symbols are :math:`a_n = 2u_n - 3` with :math:`u_n \in \{0,1,2,3\}`. Symbol
:math:`n` uses the modulation index :math:`h_n = k_n/16` with
:math:`k_n \in \{4, 5\}`, alternating from one symbol to the next. The phase
response of the 3RC pulse (L = 3, time in symbol periods T) is

.. math::

   q(t) = \frac{t}{2L} - \frac{\sin(2\pi t/L)}{4\pi}, \quad 0 \le t \le L,

with :math:`q(t) = 0` before and :math:`q(t) = 1/2` after. The transmitted
phase is :math:`\phi(t) = 2\pi \sum_i h_i a_i q(t - iT)` and the received
baseband signal is :math:`A e^{j\phi(t)}` plus noise. Sample :math:`s \in
\{0, 1\}` of symbol :math:`n` is taken at :math:`t = (n + \tau_s)T` with
:math:`\tau_0 = 1/4` and :math:`\tau_1 = 3/4`.

Over symbol :math:`n` the phase splits into a state part and a waveform part:

.. math::

   \phi(t) = \theta_n + 2\pi\Big[h_n a_n q(\tau) + h_{n-1}a_{n-1}\big(q(\tau+1)-\tfrac12\big)
             + h_{n-2}a_{n-2}\big(q(\tau+2)-\tfrac12\big)\Big],

where :math:`\theta_n = \pi \sum_{i<n} h_i a_i`. Because
:math:`\pi h_i a_i = 2\pi k_i u_i/16 - 2\pi (3k_i)/32`, the state phase is

.. math::

   \theta_n = 2\pi \frac{m_n}{16} - 2\pi \frac{\lambda_n}{32}, \quad
   m_n = \sum_{i<n} k_i u_i \bmod 16, \quad
   \lambda_n = \sum_{i<n} 3k_i \bmod 32 .

The second term, the tilt, does not depend on the data. The sample input
removes it by rotating both samples of symbol :math:`n` by
:math:`+2\pi\lambda_n/32`, so that the de-tilted sample is the state phase
:math:`e^{j2\pi m_n/16}` times a unit waveform set by :math:`u_n` and the two
tail symbols :math:`u_{n-1}, u_{n-2}`. The tilt accumulator :math:`\lambda`
adds 12 (k = 4) or 15 (k = 5) after each symbol.

The detector is coherent. The carrier recovery ahead of it must hold the
received carrier phase near one of the 16 state phases, within about
:math:`\pm\pi/64`. Half-way between two states (:math:`\pi/16` off) the
correct and the neighbouring phase state give equal metrics, and the error
rate of the reference model at 10 dB Eb/N0 rises from 4.5e-4 to 1.1e-1
(model/check_model.py, scratch runs of 20,000 symbols).

The trellis state is :math:`m_n`, 16 phase states. A branch from state
:math:`m` with symbol :math:`u` ends in :math:`(m + k_n u) \bmod 16`. Each
state keeps the two latest symbols of its survivor as tentative decisions
:math:`(t_1, t_2)`, which select the tail of the reference waveform.

Index pattern
~~~~~~~~~~~~~

The symbol counter :math:`n` starts at 0 after a core reset and counts every
symbol formed by the sample input. A block is 256 symbols, block :math:`b`
holding symbols :math:`256b` to :math:`256b+255`. Each block has an index
phase bit :math:`P_b`, and symbol :math:`n` of block :math:`b` has
:math:`k_n = 4` when :math:`n_0 = P_b` and :math:`k_n = 5` otherwise
(:math:`n_0` is the least significant bit of :math:`n`). :math:`P_0` is 0.
:math:`P_{b+1}` is taken from ``CTRL.INDEX_PHASE`` in the cycle in which
symbol :math:`256b+255` is formed, so a change of the register takes effect at
a block boundary. Across a boundary where the phase changes, two successive
symbols have the same index; the coefficient sets still assume alternation, so
the first two symbols of such a block see a small reference mismatch. This is
accepted, because the alignment changes only while the receiver acquires.

Fixed-point arithmetic
----------------------

The word lengths, quantization modes and overflow modes below use the terms of
"Modeling and Verification of DSP Designs in HOL", Section 2.3 (Table 2.2 for
quantization, Table 2.3 for overflow). Every rounding in the datapath is RND
(quantization to plus infinity: the nearest value, ties upward), computed as
:math:`\lfloor v + 1/2 \rfloor`. By the additive error model of Section 3.2.2
(Theorem 3) a rounded result differs from the exact one by at most one unit of
its last place, and for the round-to-nearest modes by at most half a unit
(Section 2.5, Theorem 5 and the extension stated after it). No word can
overflow except the path metrics and the quality growth sum, which use WRAP on
purpose; each bound below is checked exhaustively or by the stated argument in
the reference model.

Rotation
~~~~~~~~

All rotations use one definition. The constants are
:math:`c_j = \mathrm{round}(256\cos(2\pi j/32))` for :math:`j = 0..8`:

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
j      0    1    2    3    4    5    6    7    8
c_j    256  251  237  213  181  142  98   50   0
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===

``rot(x, y, p)`` rotates :math:`x + jy` by :math:`-2\pi p/32` for
:math:`p \in 0..31`. With :math:`j = p \bmod 8`, :math:`d = \lfloor p/8 \rfloor`,
:math:`c = c_j`, :math:`s = c_{8-j}`:

.. math::

   a = \lfloor (xc + ys + 128)/256 \rfloor, \qquad
   b = \lfloor (yc - xs + 128)/256 \rfloor,

and the result is :math:`(a, b)`, :math:`(b, -a)`, :math:`(-a, -b)` or
:math:`(-b, a)` for :math:`d = 0, 1, 2, 3`. So ``rot(v, p + 16)`` is exactly
``-rot(v, p)``, and the quarter turns are exact.

Word lengths
~~~~~~~~~~~~

=====================  ========  ============  ========  =====================================
word                   bits      quantization  overflow  range and reason
=====================  ========  ============  ========  =====================================
sample I, Q            10 s      (input)       (input)   -512..511
de-tilted sample       11 s      RND           none      -724..724, exhaustive over all inputs
correlator term        11 s      RND           none      -727..727, exhaustive over all
                                                         de-tilted samples and all p
correlation C          12 s      exact         none      sum of two terms, -1454..1454
branch metric          13 s      RND           none      :math:`|C| \cdot 1.0018 + 1/2 < 1458`
path metric            15 u      exact         WRAP      compared by modulo subtraction
best-metric step       15 s      exact         WRAP      -1457..1457
quality growth         24 s      exact         WRAP      one block, at most 373,000
=====================  ========  ============  ========  =====================================

The largest rotation gain of the constant pairs is
:math:`\sqrt{237^2 + 98^2}/256 = 1.0018`, which gives the branch metric bound
:math:`B = 1457`.

Path metric width. While the indices alternate, every state is reached from
any state in D = 2 steps, because :math:`4u_1 + 5u_2` takes all 16 values
modulo 16. Across a block boundary where the index phase changes, two
successive symbols have the same index and :math:`4u_1 + 4u_2` reaches only
four states, so D = 3 there. With D = 3 the spread of the path metrics is at
most :math:`2DB = 8742`, and two candidates of one compare differ by at most
:math:`8742 + 2B = 11656`. A compare by modulo subtraction is exact when this
is below :math:`2^{W-1}`, which gives :math:`W = 15` (:math:`2^{14} =
16384`). Metrics start at 0 and wrap modulo :math:`2^{15}`.

Sample input
------------

A sample is transferred in a cycle in which ``smp_valid`` and ``smp_ready``
are both high. ``smp_ready`` is low in the cycle after every transfer, so
transfers are at least two cycles apart, and it is low while the core domain
is in reset or the survivor ring is full (see Survivor ring).

Transferred samples are paired into symbols: the first of a pair is sample 0
and the second is sample 1. A symbol is formed when its sample 1 is
transferred; that transfer cycle is the symbol's arrival cycle :math:`t_n`.

Sample-phase alignment. Every write that changes ``CTRL.SAMPLE_PHASE`` arms a
drop. The first sample transferred after the register changes in the core
domain is then discarded, and pairing continues with the sample after it as if
the discarded one had not come. The pairing thus moves by one sample, and
symbols stay at least four cycles apart. The dropped sample is counted in
``DROPS.SAMPLES``. While the pairing is wrong the decisions are wrong too, and
after it is put right the detector needs time to lock again: in 240 model
trials without noise, 6% took more than 100 symbols and the longest took 344. A second change before the drop is taken arms no second
drop.

De-tilt. Both samples of symbol :math:`n` are rotated by
``rot(x, y, (32 - lambda_n) mod 32)``, which rotates by
:math:`+2\pi\lambda_n/32`. :math:`\lambda` advances by :math:`3k_n` when
symbol :math:`n` is formed.

Matched-filter bank
-------------------

Four correlators, one for each current symbol :math:`u`, each give 16 complex
correlations, one for each tail :math:`(t_1, t_2)`:

.. math::

   C(u, t_1, t_2) = \mathrm{rot}(r_0, p_0) + \mathrm{rot}(r_1, p_1),
   \qquad p_s = P_s(k_n; u, t_1, t_2),

where :math:`r_s` is de-tilted sample :math:`s` and :math:`P_s` is the
reference phase in 32nds of a turn:

.. math::

   P_s = \mathrm{round}\Big(32\Big[\tfrac{k_n}{16}(2u-3)q(\tau_s)
        + \tfrac{k'}{16}(2t_1-3)\big(q(\tau_s+1)-\tfrac12\big)
        + \tfrac{k_n}{16}(2t_2-3)\big(q(\tau_s+2)-\tfrac12\big)\Big]\Big] \bmod 32,

with :math:`k' = 9 - k_n` (the index of the previous symbol). The rounding is
far from every tie (the nearest is 0.018 away), so the tables are unique. The
reference model generates them (model/cpmd_tables.py), and the RTL carries
them as constants. Quantizing the reference phase to 32nds costs at most
:math:`1 - \cos(\pi/32) = 0.5\%` of the correlation.

The correlation word is 64 entries of 24 bits (1,536 bits): entry
:math:`16u + 4t_1 + t_2`, with the real part in the low 12 bits. Each
correlator keeps its 384-bit quarter beside the lanes that read it. Only the
de-tilted sample (22 bits, with its sample number and :math:`k_n`) is
broadcast to the four correlators: the sample input sends the quarter-turned
pair in the cycle that turns it, and each correlator registers its own copy
at the end of that cycle, so that the wire across the south band and the
fine rotations fall in different cycles.

Each correlator handles the two samples as they arrive: sample 0 loads its
terms into the correlation register, and sample 1 adds its terms to it. The
trellis reads the register in the two cycles after sample 1 has been added,
before the next symbol's sample 0 overwrites it.

Trellis
-------

Branch metric
~~~~~~~~~~~~~

For source state :math:`m` with tentative symbols :math:`(t_1, t_2)` and
symbol :math:`u`, the branch metric is the real part of the correlation turned
back by the state phase:

.. math::

   \beta(m, u) = \mathrm{Re}\,\mathrm{rot}\big(C(u, t_1(m), t_2(m)), 2m \bmod 32\big),

and the candidate is :math:`\mu(m) + \beta(m, u)` modulo :math:`2^{15}`.
Since ``rot(v, p + 16) = -rot(v, p)``, states :math:`m` and :math:`m + 8` use
the same constants with opposite signs.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Destination :math:`d` takes its four candidates from the sources
:math:`\sigma_u = (d - k_n u) \bmod 16`, one for each :math:`u`. With
:math:`x \succ y` meaning that :math:`(x - y) \bmod 2^{15}` read as a signed
15-bit number is above zero, the winner is found by a fixed tree:

.. math::

   w_{01} = \begin{cases}1 & c_1 \succ c_0\\ 0 & \text{else}\end{cases},\quad
   w_{23} = \begin{cases}3 & c_3 \succ c_2\\ 2 & \text{else}\end{cases},\quad
   w = \begin{cases}w_{23} & c_{w_{23}} \succ c_{w_{01}}\\ w_{01} & \text{else}\end{cases}

Then :math:`\mu'(d) = c_w`, :math:`t_1'(d) = w`,
:math:`t_2'(d) = t_1(\sigma_w)`, and bits :math:`2d+1:2d` of the step's
32-bit decision word are :math:`w`. After a core reset every metric and every
tentative symbol is 0.

Best state
~~~~~~~~~~

After each step the state with the largest metric is found by a four-level
tree over the new metrics: level 1 compares states :math:`2i` and
:math:`2i+1`, and each later level compares the winners of neighbouring groups
in the same way, the higher-numbered side winning only if it is strictly
larger (:math:`\succ`). The result is the best state and its metric.

Lane schedule
~~~~~~~~~~~~~

A step takes four cycles, c0 to c3, and starts in the cycle after the
correlation word is complete. Every path is single-cycle and the RTL has no
multicycle path. The sizing parameter ``BM_LANES`` is 32 or 64; both give the
same results bit for bit.

With 64 lanes, lane :math:`16u + m` computes the branch from state :math:`m`
with symbol :math:`u`. With 32 lanes, lane :math:`8u + m` (:math:`m < 8`)
computes the branches from :math:`m` (issue A) and from :math:`m + 8`
(issue B) with symbol :math:`u`, one cycle apart. With k = 5 a destination can
take three of its candidates from one issue, so the first issue's results are
held until the compare.

The table gives the register loads of a step (registers that load nowhere in
the table hold their value and are clock-gated).

====  ===========================================  ===========================================
cyc   BM_LANES = 32                                BM_LANES = 64
====  ===========================================  ===========================================
c0    lane select register: :math:`C(u, t_1(m),    lane select register: :math:`C(u, t_1(m),
      t_2(m))` for issue A                         t_2(m))`
c1    lane result: candidate of issue A; lane      lane result: candidate
      select register: issue B
c2    lane result: candidate of issue B; hold
      register: copy of the lane result (issue A)
c3    metrics, tentative symbols, decision word    metrics, tentative symbols, decision word
====  ===========================================  ===========================================

In c3 the compare reads, for 32 lanes, the hold register for sources below 8
and the lane result for the others; for 64 lanes it reads the lane results.

Timing of a symbol
~~~~~~~~~~~~~~~~~~

Cycles are counted from the arrival cycle :math:`t_n` (the transfer of
sample 1). A register loaded at the end of cycle :math:`t` is seen in cycle
:math:`t+1`.

==========================  ==============================================
cycle                       event
==========================  ==============================================
:math:`t_n`                 sample 1 transferred
:math:`t_n + 1`             pairing, symbol formed; de-tilt, first half
:math:`t_n + 2`             de-tilt, quarter turn, broadcast
:math:`t_n + 3`             correlator, fine rotations
:math:`t_n + 4`             correlator, quarter turns and sum
:math:`t_n + 5..8`          trellis step c0..c3
:math:`t_n + 9`             decision word written to the ring
:math:`t_n + 9..12`         best-state tree, one level a cycle
:math:`t_n + 13`            word counted by the release logic
==========================  ==============================================

Sample 0 of a symbol takes the same path two or more cycles earlier. The word
of symbol :math:`n` is *counted* in cycle :math:`t_n + 14`, the first cycle in
which the release logic sees it, together with its best state.

Survivor ring
-------------

The ring holds 1,536 decision words, one per symbol, in the six survivor
macros. Word :math:`w` sits at ring position :math:`r = w \bmod 1536`.
The macros are used in three pairs, and the two macros of a pair take the even
and odd positions, so that successive words alternate between macros:

===============  =====================================================
item             value
===============  =====================================================
pair             :math:`\lfloor r / 512 \rfloor`
macro            ``u_ring_ram_<2 pair + (r mod 2)>``
address          :math:`\lfloor (r \bmod 512)/2 \rfloor`
===============  =====================================================

Only port 0 of each macro is used, for writes and traceback reads alike.
The traceback reads one word per cycle, from the newest to the oldest, so it
never reads one macro in two successive cycles. A write that meets a read of
its macro waits one cycle in a holding register; it is never delayed further,
and the traceback is never stalled by a write. The index phase of each block
is kept for the traceback in eight bits indexed by the block number modulo 8,
because the words from :math:`K` to :math:`K + 1527` can span seven blocks
when :math:`K` is not at a block boundary.

Release
~~~~~~~

Symbols are released in chunks, in order. The release logic keeps the release
pointer :math:`R` (the oldest symbol not yet released) and sees
:math:`W`, the number of counted words. A chunk is decided in a cycle in which
the release logic is idle (no traceback running and one of the two output
halves free):

1. Normal release: if :math:`W - R \ge 512`, the chunk is the 256 symbols
   from :math:`R`.
2. Deadline release: otherwise, if :math:`W > R` and the word of :math:`R`
   was counted in cycle :math:`t - 2058` or earlier (so that
   :math:`t \ge t_R + 2072`), the chunk holds :math:`q` symbols from
   :math:`R`, with :math:`n = W - R`:

   - :math:`q = n` when :math:`n < 32`,
   - :math:`q = 32 \min(\lceil (n + 8)/128 \rceil, \lfloor n/32 \rfloor)`
     otherwise.

So a deadline release takes about the oldest quarter of the stored symbols,
in whole groups of 32, and leaves the rest to gain merge depth. Successive
deadline releases are then at least :math:`4q \ge n + 8` cycles apart, longer
than a traceback. Only a source slower than one symbol in 64 cycles, or one
that stops, gives a chunk below 32 symbols, whose last byte may be partial.

The count cycle of :math:`R` comes from a queue of count cycles (12 bits,
modulo 4,096) for the words at :math:`R, R+32, R+64, \ldots`. When a word is
counted, its count cycle is queued if :math:`w - R` is a multiple of 32, with
:math:`R` taken after any release decided in the same cycle. A release removes
:math:`\lceil q/32 \rceil` entries. The queue has 48 entries, enough for the
whole ring. An age beyond 4,096 cycles, possible only while the output is
stalled, reads modulo 4,096, so after such a stall a deadline release can come
up to about 2,000 cycles late. The latency bound does not hold across such a
stall in any case.

The decision, registered at the end of cycle :math:`t_\mathrm{rel}`, fixes
:math:`W_0 = W`, the start state (the best state of word :math:`W_0 - 1`),
:math:`R_\mathrm{keep} = R` and the new :math:`R = R + q`.

Traceback
~~~~~~~~~

The traceback reads words :math:`W_0 - 1` down to :math:`R_\mathrm{keep}`,
:math:`n = W_0 - R_\mathrm{keep}` words, one per cycle, with the address of
the j-th read (j from 0) in cycle :math:`t_\mathrm{rel} + 1 + j`. The macro's
data come after the falling edge and are registered at the next rising edge in
a 32-bit read register beside that macro. In the following cycle the decision
of the current state is selected at each macro, the macro is selected by a
one-hot bank select from a registered pointer, and the next state is
registered:

.. math::

   u_w = \text{bits } 2m+1:2m \text{ of word } w, \qquad m \leftarrow (m - k_w u_w) \bmod 16 .

For :math:`w < R_\mathrm{keep} + q`, :math:`u_w` is written to the output half
at position :math:`w - R_\mathrm{keep}`. The last decision (word
:math:`R_\mathrm{keep}`) is made at the end of cycle
:math:`t_\mathrm{rel} + n + 2`; the release logic is idle again, with
:math:`R_\mathrm{keep} = R`, from cycle :math:`t_\mathrm{rel} + n + 3`.

Ring full
~~~~~~~~~

With :math:`S` the number of symbols formed and :math:`K` equal to
:math:`R_\mathrm{keep}` while a traceback runs and to :math:`R` otherwise,
``smp_ready`` falls within two cycles after :math:`S - K` reaches 1,528 and
stays low until it is below 1,528 again, and rises within two cycles after
that. At most one more symbol can be formed in the two cycles before it
falls, so :math:`S - K` stays below 1,530. The margin to the
1,536 words of the ring covers the symbols still in the pipeline, so no word
that a traceback still needs is ever overwritten. With the output stalled at
full rate, two more chunks can still take the free output halves (up to about
2,000 cycles) before :math:`S - K` climbs from about 512 to 1,528, so the ring
fills in about 4,000 to 6,500 cycles from a running state (about 4,000 only
when both halves are already taken). The input then stops, and no sample or
decision is lost.

Output
------

The output holds two halves of 256 symbols each. A chunk takes a free half
when it is decided, and the halves are sent in the order of their chunks,
each once its traceback has ended. Byte :math:`i` of a chunk of :math:`q`
symbols carries symbols :math:`4i` to :math:`4i+3`, the earliest in bits 1:0,
and ``dec_count`` gives the number of valid symbols in it,
:math:`\min(4, q - 4i)` (unused bits are 0). A half is free again in the cycle
after its last byte is transferred.

``dec_valid``, ``dec_data`` and ``dec_count`` come from registers. A byte is
transferred in a cycle with ``dec_valid`` and ``dec_ready`` high; the next
byte is presented in the following cycle, so with ``dec_ready`` high the
output sends one byte per cycle. The first byte of a chunk is presented in
cycle :math:`t_\mathrm{rel} + n + 4`, or in the cycle after the previous
chunk's last byte is transferred, if that is later.

Decision latency
----------------

The latency of symbol :math:`R` (the first of a chunk, which waits longest) is
:math:`t_\mathrm{rel} + n + 4 - t_R` cycles, with ``dec_ready`` high.

=====================================================  ============
step                                                   cycles
=====================================================  ============
arrival to word counted                                14
rest of the released block and the next (511 symbols)  2,044
traceback start, reads and last select (512 words)     515
output register                                        1
total for the first symbol of a block, full rate       2,574
=====================================================  ============

A normal release is decided at :math:`t_R + 14 + (t_{R+511} - t_R)`. If that
is later than :math:`t_R + 2072` the deadline release comes first. So any
normal release is decided by :math:`t_R + 2072`, and every release then has
:math:`n \le 512` and a latency of at most :math:`2072 + 512 + 3 + 1 = 2588`
cycles. 12 cycles remain for stages added during closure; any such stage must
be entered in this table first. A traceback slower than one word per cycle
breaks the bound. The bound is stated with ``dec_ready`` high. A sink that
takes one byte every 16 cycles (exactly 39.06 Mbit/s) still meets it while the
source runs at full rate, because the halves alternate and every release is a
normal one. A source that slows down while such a sink is attached can make a
deadline release wait for a free half, and the latency can then pass 2,600
cycles (2,604 in one worked case).

Snapshots and quality records
-----------------------------

When the last word of block :math:`b` (symbol :math:`256b + 255`) is produced,
its 16 metrics are copied into a snapshot register. From the cycle in which
the word is counted, eight snapshot words go to the snapshot macro, at
addresses :math:`8(b \bmod 32) + j`, word :math:`j` holding metric
:math:`2j` in bits 14:0 and metric :math:`2j+1` in bits 30:16. At the same
time one quality word goes to the quality macro at address :math:`b \bmod 256`:

=======  =============================================================
bits     field
=======  =============================================================
23:0     growth: the sum over the block's 256 steps of the best-metric
         step, the change of the best metric from one step to the next
         read as a signed 15-bit difference (the step before symbol 0
         has best metric 0)
27:24    best state after the block's last step
28       :math:`P_b`, the block's index phase
31:29    0
=======  =============================================================

The growth is about 256 times the correlation peak, so it tracks the
received signal level and falls when the detector loses lock. APB reads both
macros through the core domain; a read waits while the macro is written.

Clock gating
------------

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells inside the wrapper
``cpmd_clock_gate``, whose test enable is ``test_mode``. Every register group
that loads on a schedule is gated by its enable: the sample, fine-rotation
and de-tilted sample registers (one load a sample), the correlation registers
(two loads a symbol), the lane select, result and hold registers, the metric,
tentative and decision registers, the snapshot register, the read registers of
the survivor macros and the output halves.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own clock. In ``shift`` the synchronizer passes
the reset port straight through (``test_mode`` high), so that shift data in
the synchronizer flops clear nothing.

``core_rst_n`` clears the whole core domain: metrics, tentative symbols,
pipelines, counters, ``CTRL``, pointers and both output halves. Macro contents
are kept but the pointers make them unused; snapshot and quality entries read
their old contents until they are written again. While it is asserted,
``smp_ready`` and ``dec_valid`` are low. The APB side learns of it through a
two-flop synchronizer in ``pclk``, a flag that clears the APB request toggle
(the clear has priority) and ends a pending access, and every new access to
the core, with ``PSLVERR``. The flag falls two or three ``pclk`` cycles after
``core_rst_n`` rises.

``presetn`` clears the APB slave and its request toggle. The core learns of it through a two-flop synchronizer in
``core_clk``, a flag that clears the core side's request detector, memory
wait and acknowledge toggle. The core registers and the data path are not affected.

Neither reset reaches the other domain asynchronously, because an
asynchronous clear would change live enables near the other clock's edge. The
request and acknowledge toggles cross through three flops, one more than the
reset flags, so that a toggle caused by a reset is never seen before that
reset's flag. The held data that cross with the toggles (the APB capture
registers and the core's read-data register) have no reset, so that a reset
of their own domain cannot change them while the other clock samples them.
The two flag synchronizers have no reset either, so that each follows the
other domain's reset while its own domain is in reset, and the first access
after ``presetn`` sees a core that is still in reset. ``presetn`` reaches the
core's flag synchronizer within half a ``core_clk`` period (6.4 ns), so that
the flag is never seen after the clear of the request toggle that the same
reset causes, even when its first stage resolves a cycle late.
A snapshot or quality word being written when ``core_rst_n`` falls may be
left corrupted.

Minimum lengths:

=============  ====================================  =========================
reset          minimum                                why
=============  ====================================  =========================
core_rst_n     16 ``core_clk`` cycles (204.8 ns)      own synchronizer (2), and
                                                      the APB side's flag and
                                                      request clear (4
                                                      ``pclk`` cycles, 160 ns)
presetn        4 ``pclk`` cycles (160 ns)             own synchronizer (2), and
                                                      the core side's flag
                                                      and clear (3
                                                      ``core_clk`` cycles)
=============  ====================================  =========================

Clocks and modes
----------------

===========  ===========  ===========  ==========================================
clock        func         shift        source
===========  ===========  ===========  ==========================================
core_clk     12.8 ns      40 ns        southwest corner, from the clock divider
pclk         40 ns        40 ns        south edge
===========  ===========  ===========  ==========================================

The clocks are asynchronous. Every crossing goes through a synchronizer or is
held data qualified by one (see Integration). In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1, both clocks run at 40 ns, both
resets are held inactive, the macros are deselected and the eight chains
shift. Chains do not mix clock domains without a lockup latch, and no chain
ends on a synchronizer's first stage.

Clock trees
~~~~~~~~~~~

The ``core_clk`` tree must keep the insertion delay at or below 3.5 ns and the
skew at or below 0.6 ns over every sink, the macro clock pins included, at
every corner and in both modes, on the final layout with its extracted
parasitics. Register clock pins see at most 150 ps of transition at the
typical corner, and no pin of either tree exceeds the design's 0.5 ns limit
at the slow corner. ``pclk`` has a tree of its own with a buffer at the pin.

Insertion is counted from the block's ``core_clk`` pin, because the parent
balances its own tree to that pin and adds this block's insertion to it.
The constraints drive the pin through a ``sky130_fd_sc_hd__buf_2`` model, so
the transition at the pin and its delay into the first cell of the tree are
part of the figure.

The tree is built in five parts:

=========  ================================  ==================================
part       cells                             placement and wiring
=========  ================================  ==================================
root       one ``inv_16``                    at the pin, on the west edge within
                                             40 um of the south-west corner
trunk      ``inv_16`` hubs on three levels,  each level splits its taps in two
           two, eight and 32 hubs            or four groups, with a hub part of
                                             the way to each group; met3 and
                                             met4 at twice the width and
                                             spacing
tap        ``clkbuf_16``                     at the centre of a tap region of
                                             at most 600 sinks within 350 um
gate       a copy of each clock gate with    at the centre of its leaves, at
           registers in the region           most three leaves a copy; free
           (``sdlclkp_4``), or a             registers and the SRAM clock pins
           ``clkbuf_8`` for free registers   have buffers of their own
leaf       ``clkbuf_8``                      at the centre of at most 16
                                             registers within 50 um
=========  ================================  ==================================

The taps in the channel between the macro rows have a trunk of their own.
A ``clkbuf_16`` beside the root, driven by the root's output, drives a net
straight up the gap west of
the first macro column to an ``inv_16`` hub at the channel's west end,
which drives two hubs and they eight more along the channel. No hub net
therefore crosses a macro row, and the channel's taps see the same four
inversions as the others. Tree 10c split the taps by halves alone and left
a hub below the lower row driving taps in the channel. Global routing took
that net round through a gap, and its far end rose in 0.85 ns at the slow
corner.

Every register is reached through the root, three hubs, a tap, a gate or
its buffer and a leaf. The four inverters bring the clock to the taps
upright. The SRAM clock pins hang on their branch buffer with no leaf level,
which makes theirs the shortest branch of the tree. Taps and branches that
arrive early are delayed by chains of ``clkbuf_2`` ahead of their inputs,
until every branch is within 0.2 ns of the latest. That balancing is set
from placement estimates. The routed ECO sets it again on the routed
wires: with its extraction (the kit's maximum rules), it takes one
``clkbuf_2`` out of the chain ahead of a tap or branch while the latest
sink is above 3.38 ns and the sinks below that point stay at or above
2.88 ns, and puts one in ahead of the earliest sinks' highest tap, branch,
gate or leaf while they are below 2.88 ns (flow/clock_rebalance.tcl). On
trial 15's layout it took 28 buffers out, one ahead of each of 28 taps of
the ACS and lane areas (0.20 to 0.33 ns each), and put none in.

The budget at the slow corner, with the 5% late derate, stands beside the
latest path of final 16 (the flow's extracted parasitics), a lane register
on a trunk hub of the west half. On trial 15's final layout the latest sink
arrived at 3.511 ns and the earliest at 2.809 ns, so insertion missed its
limit by 11 ps and skew by 0.102 ns; after the rebalance and the reroute of
the ECO, the latest arrives at 3.293 ns and the earliest, a register of the
history unit in the channel, at 2.789 ns (skew 0.504 ns). The latest path
still carries five balancing buffers (1.00 ns), which the routed wires did
not make late enough to take out. The ECO's second round, which routes the
clock trunk again, leaves the tree at 3.290 ns and 0.500 ns (final 16g).
The third round puts the trunk inverter ``clock_trunk_1`` on a clkinv_16,
which rises as fast as it falls, and routes the trunk nets again on the
guides they had; the sinks below that inverter then come 0.12 ns sooner,
and those of ``clock_tap_91`` (the third correlator's registers) first, at
2.672 ns against 3.297 for the latest (skew 0.625 ns, final 18b). The fifth
round puts that tap's ``clkbuf_16`` on a ``buf_8``, which takes its sinks to
2.755 to 2.969 ns and leaves the tree at 3.297 ns and 0.567 ns (final
18c, runs/eco_18.rst). Release 1.0, the same flow from a clean checkout,
reads 3.316 ns and 0.584 ns at the slow corner (runs/clean_1.rst), and
release 1.1, a second build of that flow with ECO 1 on it, 3.294 ns and
0.573 ns (runs/eco1.rst).

==============================  ========  ============================
part                            budget    latest path, final 16 (ns)
==============================  ========  ============================
pin, ``buf_2`` model            0.25      0.22
root                            0.30      0.25
trunk hubs, three levels        1.30      0.86
channel riser (channel only)    --        not on the latest path
balancing chains                --        1.00
tap                             0.55      0.33
gate or branch buffer           0.50      0.35
leaf                            0.30      0.28
total                           3.20      3.29
==============================  ========  ============================

The trunk's stage length follows from the delay of one stage driving a
length of wire into the next, measured at the slow corner with the derate
on a chain of equal stages:

========  =====  ========  ========  ========
cell      layer  0.5 mm    1.0 mm    1.5 mm
========  =====  ========  ========  ========
buf_16    met3   0.37 ns   0.55 ns   0.73 ns
buf_16    met4   0.31 ns   0.44 ns   0.56 ns
inv_16    met3   0.21 ns   0.34 ns   0.49 ns
inv_16    met4   0.17 ns   0.26 ns   0.36 ns
========  =====  ========  ========  ========

An inverter stage covers a millimetre in about 0.34 ns where a ``buf_16``
needs 0.55 ns, and the transition at the far end of 1.5 mm of met3 reaches
0.5 ns. The hubs are therefore inverters, and each trunk net is kept to
about 1.3 mm.

Global routing keeps every clock net that drives no register (trunk, taps
and branches) on met3 and met4, and the trunk nets keep their rule of twice
the width and spacing. The leaf nets are routed with the signal nets.

``pclk`` reaches its 56 registers, all in the APB slave and its registers
beside the south edge, through a ``clkbuf_16`` at the pin and one leaf
level of ``clkbuf_8`` with the same cluster size as ``core_clk``.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, because the
neighbours balance their clocks to this block. Inputs are driven by
``sky130_fd_sc_hd__buf_2`` and outputs load 20 fF.

===========================  ======  =====================  ==================
ports                        mode    input (min, max)       output (min, max)
===========================  ======  =====================  ==================
``smp_*``                    func    0, 5.1 ns              0, 5.1 ns
``dec_*``                    func    0, 6.4 ns              0, 6.4 ns
``apb_*``                    func    0, 18 ns               0, 18 ns
``scan_in*``, ``scan_en``    shift   0, 20 ns               --
``scan_out*``                shift   --                     0, 20 ns
===========================  ======  =====================  ==================

Floorplan
---------

The core is sized by a starting utilization of 45%, counting standard cells
and macros, in a 1.6:1 rectangle that is wide from east to west. The eight
macros (190,712.55 um² each, 1,525,700 um² together) stand in two rows along
the north edge.

=====================  ===========================================================
area                   contents
=====================  ===========================================================
north band, top row    four macros in R0, flush with the north edge, pins facing
                       south
north band, channel    at least 120 um of rows between the rows: traceback read
                       registers, bank select and ring control
north band, lower row  four macros in MX, pins facing north into the channel
columns                column 0 (west): snapshot (top) and quality (bottom);
                       columns 1 to 3: ring pairs 0 to 2, even macro on top;
                       a gap of at least 60 um west of every column
south band             seven columns from west to east, given below
=====================  ===========================================================

South band
~~~~~~~~~~

The south band is laid out by data flow. Samples enter on the west edge and
decisions leave on the east edge. Each correlator sends its 384-bit quarter
word to all eight lanes of its symbol, and every lane sends two candidate
metrics to the compare array and takes two path metrics and two tails back, so
the compare array (ACS) and the rest of the trellis sit in the middle, with
the lanes of symbols 0 and 1 on its west side, the lanes of symbols 2 and 3
on its east side, and each correlator beside its own lanes.

============  ===================================  ==========================
column        contents                             fill at placement
============  ===================================  ==========================
west          sample input (north), APB slave and  at most 50%
              registers (south, beside the APB
              pins)
correlators   correlator 0 (north), 1 (south)      at most 50%
lanes         lanes of symbol 0 (north), 1         at most 50%
              (south)
middle        ACS and trellis control, a sixth of  at most 35%
              the band's height clear above and
              below
lanes         lanes of symbol 2 (north), 3         at most 50%
              (south)
correlators   correlator 2 (north), 3 (south)      at most 50%
east          output halves and packing            at most 50%
============  ===================================  ==========================

Each column is as wide as its cells need at the given fill, counting 35% of
growth from scan, repair and the clock tree over the synthesized area. The
width left over is shared out in proportion, and 15 um separate the columns.
The ACS is filled less because its pins are about twice as dense as those of
the other units and every lane's metrics converge on it. Its clear strips
above and below let its wires leave on all four sides, and the gaps on both
sides of macro column 2, above it, lead its decisions north to the survivor
unit.

Each area is an exclusive placement region that holds its unit's cells
during global placement only. The placer fills every region to the same
target density of 50%, so a region that is larger than its cells need keeps
free rows, and the fill at placement above is reached by the region's size.
The regions are removed before repair, so that repair, clock and antenna cells
are placed where their nets need them. The survivor unit's count-cycle queue
belongs to no area and takes free rows between the columns. The metric
snapshot registers and the snapshot multiplexer (the gates from the 240
snapshot register bits to the 30-bit word that the snapshot macro writes)
belong to the ACS's area, since the registers load the ACS's metrics, so
that only the word and its one-hot select cross the lower macro row. With
the multiplexer in the channel, 379 nets crossed the row at placement (264
of them from the history unit), more than the gaps carry; with it in the
south band, 179 did (trial 14), and 177 with it in the ACS's area (trial
15). With them in no area, trial 14's global placement diverged; with them
in the ACS's area, trial 15's converged. Rows end 10 um from every
macro (the halo), and the gaps beside the macro columns hold no rows, so that
the macros' west-edge pins, the straps and the clock trunk keep them.

With the synthesized netlist of the RTL freeze the flow derives the areas
below (um, lower left and upper right corner). The die is 2,796.22 by
1,758.96 um, the core starts at 10.12, 10.88, and the south band ends at
y 787.0, 10 um below the lower macro row. The fill is the cell density that
trial 15 measured in each area on its placed database (cells whose centre
lies in the area, taps left out).

============  ==================================  =================
area          box                                 fill at placement
============  ==================================  =================
input         10.12, 212.16 to 114.54, 786.08     37%
apb           10.12, 10.88 to 114.54, 209.44      49%
correlator 0  130.18, 399.84 to 526.24, 786.08    42%
correlator 1  130.18, 10.88 to 526.24, 397.12     41%
lanes 0       541.88, 399.84 to 1041.90, 786.08   40%
lanes 1       541.88, 10.88 to 1041.90, 397.12    40%
acs           1057.54, 141.44 to 1703.38, 655.52  33%
lanes 2       1719.02, 399.84 to 2219.04, 786.08  39%
lanes 3       1719.02, 10.88 to 2219.04, 397.12   40%
correlator 2  2234.68, 399.84 to 2632.58, 786.08  41%
correlator 3  2234.68, 10.88 to 2632.58, 397.12   41%
output        2648.22, 10.88 to 2786.22, 786.08   40%
============  ==================================  =================

The macro columns stand at x 70.38, 610.42, 1150.46 and 1690.50 um, each
480.04 um wide, with the lower row at y 797.00 and the top row at y 1349.00
(macros 397.50 um tall), which leaves a channel of 154.50 um.

In the south band the met4 straps stand 108.56 um apart instead of 27.14 um.
Each strap drops a via stack to every row's met1 rail, and those stacks
block met2 and met3. The sustained workload draws about 115 mW at the typical
corner, about 64 mA a rail, of which the south band takes about 45 mA over
2.15 mm², or about 0.1 uA for each micrometre of met1 rail. Such a rail
(0.26 ohm/um) drops only 0.04 mV between straps at that pitch, and each via
stack carries about 11 uA. Straps that continue north
through a gap between macro columns keep their upper part.

Samples enter on the west edge, decisions leave on the east edge, APB and the
test ports sit on the south edge, and ``core_clk`` and ``core_rst_n`` enter at
the southwest corner. Signals route on met1 to met4; the power grid uses met4
(vertical) and met5 (horizontal), and the met5 straps cross the macros onto
their ``vccd1`` and ``vssd1`` rings. Static IR drop must stay within 3% on
each rail, counting 4 mW for each macro. The parent feeds both rails at the
west and east ends of every met5 strap, since it has no metal above met5 to
cross the block with, and the drop is judged from those points.
