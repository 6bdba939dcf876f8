Mutants
=======

``signoff run signoff/cpmd.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic. On the first passing bench (commit
57c6ac1) six of the drawn mutants survived. The ``ringfull`` run was then
made to read STATUS during the traceback behind a full ring and to count the
samples taken before that chunk's first byte, which catches the mutant of the
kept pointer. With the bench of commit 60d6a09 the default draw catches 28 of
30 and 17 of 20 in control, and the draw with ``--seed 1`` 29 of 30 and 18 of
20.

The survivors below were each run through all twelve bench runs from an
all-ones start with a trace of every port transfer, and the traces equal the
unmutated design's. No legal stimulus reaches them, for the reason given.

======================================  ==============================================================
mutant                                  why no test reaches it
======================================  ==============================================================
``u_apb.waiting`` never reset           it clears on the first ``pclk`` edge inside the reset while the
                                        bus is idle; it differs only for a setup phase that arrives
                                        while the slave is still in reset, which the interface forbids
bit 8 of a candidate stuck at 0 in the  it changes the compare only for candidates 16,128 to 16,383
modulo compare of state 8               apart, and the specification bounds them at 11,656
``u_correlator_2.term_valid`` never     the correlation register that it may load once is rewritten by
reset                                   the next sample 0 before the trellis reads it
``u_output.finished`` never reset       it clears on the first edge inside the reset, and every output
                                        that it could change is held in reset meanwhile
``read_active && read_output`` stuck    the traceback then also writes the merge words into the output
at 1 in the survivor                    half, which shifts them out before the chunk is sent
``memory_wait`` (``--seed 1``)          it differs only if a memory read ends after the APB-down flag
                                        falls again, and the minimum ``presetn`` covers the slowest read
``dt_valid`` never reset                as for ``term_valid``
(``--seed 1``)
``setup`` stuck at 0 in the             ``waiting`` is always 0 in a legal setup phase
``apb_pready`` logic (``--seed 1``)
======================================  ==============================================================

After the fine rotations and tree metrics became packed vectors (commit
1bfbe8d), the default draw changed: 27 of 30 (90%) and 17 of 20 in control
(85%), against bars of 85% and 70%. The survivors are ``u_apb.waiting``,
``u_correlator_2.term_valid`` and ``u_output.finished`` never reset and
``read_active && read_output`` stuck at 1, as above, and two new ones in the
modulo compare of the ACS: bit 12 of 14 of state 13's ``candidate[42]``
stuck at 0 at the A input of ``x_low < y_low``, and bit 6 of state 12's
``lower_metric`` stuck at 1 at the B input of the same compare. These two
were analysed by reasoning, not traced. Where the compare uses ``x_low <
y_low`` the top bits differ, so the modulo difference of the two metrics is
:math:`2^{14} + d`, with :math:`d` the difference of the low bits. Bit 12 of
the A input stuck at 0 changes the result only for :math:`0 \le d < 4096`,
and bit 6 of the B input stuck at 1 only for :math:`0 \le d < 64`: the
metrics are then more than 12,288 (or 16,320) apart, and the specification
bounds candidates of one destination at 11,656, as for the bit-8 mutant
above. No legal stimulus reaches them, so no test was added.

The draw after the de-tilted sample was registered in each correlator and the
sample input's registers were clock-gated (commit cecbb38) is
the same: 27 of 30 and 17 of 20 caught, with the six survivors above;
coverage 100% of 627 lines and 99.6% of 265 branches (the one branch left is
the test-mode bypass of the reset synchronizer), latency 2,574 cycles and 4
cycles a symbol.

Not covered by any run: shift mode, a CLEAR in the same cycle as a counter event, a memory read timed to meet a
write, an INDEX_PHASE write within 12 ``pclk`` cycles of a block end, counter
wrap, and unknown values (Verilator is two-state).
