Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the statement of work and the plan. Each finding below has its
failing case, its severity, the fix that went into the specification, and the
test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``); the model checks are in model/check_model.py.

Plan review
-----------

=====  ========  ===============================================  ===============================================  ==============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ==============================================
DR1    high      The reference waveform lacked the data-free      The sample input rotates each sample back by     Model check: zero symbol errors on the
                 tilt of :math:`-3\pi k/16` a symbol. A noise-    a 5-bit tilt accumulator (adds 12 or 15 a        noise-free output of the floating-point
                 free 3RC signal through the 16-state detector    symbol, steps of 2π/32); the tilt inside a       modulator, a high error rate with the de-tilt
                 then gave a symbol error rate of 0.85.           symbol is part of the coefficient sets.          switched off, and the error rate at a stated
                                                                                                                   Eb/N0; bench runs compare bit for bit.
DR2    medium    With 32 lanes the lane registers loaded once a   Lane stages load in both issue cycles, a hold    Bench runs at 32 lanes; one synthesis and a
                 step, so the branches from states 8 to 15 never  register keeps issue A for the compare, and the  unit comparison at 64 lanes, bit-exact with 32.
                 reached the compare. With k = 5 one destination  specification gives the load schedule for both
                 takes three candidates from one issue.           lane counts.
DR3    high      The macro's ``csb0``, ``web0`` and               Every column, column 0 included, has at least    The floorplan check in CI (pin sides, gaps),
                 ``addr0[7:1]`` pins sit on its west edge up to   60 µm free on its west side, and the clock       and global routing with no overflow.
                 171 µm from the corner. Column 0 flush with the  trunk runs in the strip west of column 0.
                 core edge left them unreachable.
DR4    high      Toggled request and acknowledge fell out of      Each reset also clears the other side's          Bench runs ``core_reset``, ``apb_reset`` and
                 step after a reset of one domain alone: a        handshake state through a synchronized flag,     ``resets_min``.
                 pending write completed without effect, a later  and the minimum reset lengths cover the other
                 reset replayed an access, and ``presetn`` alone  clock.
                 made the core serve a phantom access.
DR5    high      The reset synchronizers are in the scan chains;  The synchronizer wrapper passes the reset port   The scan shift simulation through every chain
                 in ``shift`` a 0 shifted through the second      straight through while ``test_mode`` is 1, and   on the final netlist.
                 flop cleared the whole domain.                   both resets are held inactive in ``shift``.
DR6    medium    ``smp_ready`` fell only when the writer met an   ``smp_ready`` falls once the ring holds 1,528    Bench run ``ringfull``: ``dec_ready`` low for
                 unread region, 11 cycles too late; three         words that a release still needs, which covers   over 3,072 cycles, then every decision in
                 decision words overwrote the oldest region.      the symbols in the pipeline.                     order and no sample lost.
DR7    medium    A sample-phase write at the wrong cycle paired   A change drops one sample, so symbols stay at    Bench run ``align``: changes at every cycle
                 one sample twice and gave symbols two cycles     least four cycles apart; index-phase changes     position of a symbol, and an index change at a
                 apart, breaking the four-cycle recursion.        take effect at a block boundary.                 block boundary.
DR8    medium    The latency of a block's first symbol is         A release deadline bounds the age of the         The workload run's ``latency_cycles`` figure,
                 :math:`529 + 511T` cycles at :math:`T` cycles a  oldest stored symbol; see the second review for  the model's latency check at slow rates, and
                 symbol, so a source 1.4% slow gave 2,601 cycles  what a deadline release takes.                   bench run ``slow``.
                 and a stopped source left symbols undelivered.
DR9    high      One matched-filter bank in the west sent all     Four correlators, each beside the lanes that     Global routing with no overflow, with the
                 1,536 bits of the correlation word across a      read its quarter; only the de-tilted sample is   congestion map in the run record.
                 725 µm cut, 72 to 86% of the tracks there.       broadcast.
DR10   medium    The bank select and next-state logic inside the  Each survivor macro has its own read register    Placed and routed timing on these paths at the
                 half-cycle read left about 0.14 ns of 5.55 ns.   beside its data pins; selects and the next       slow corner, and the workload latency figure.
                                                                  state run in the following full cycle.
=====  ========  ===============================================  ===============================================  ==============================================

Second review
-------------

A second reading of the plan found five cases. Each is settled in the
specification and has a test.

=====  ========  ===============================================  ===============================================  ==============================================
case   severity  failing case                                     outcome                                          covered by
=====  ========  ===============================================  ===============================================  ==============================================
R1     high      A deadline release after an input gap made the   Fixed. The two macros of a pair take the even    Bench run ``gap`` (full rate with one
                 traceback read a region while the writer         and odd words, so the traceback never reads one  100-cycle gap in block 0), bit-exact, with the
                 still wrote it, on one single-port macro.        macro twice in a row, and a colliding write      latency bound.
                                                                  waits one cycle. The traceback never stalls.
R2     medium    A deadline could release a block that was not    Fixed. The release pointer moves by the chunk    Bench run ``slow`` (one symbol in 10 cycles,
                 complete, with no rule for its remaining         size, the next release starts there, and a       with stops), bit-exact, and the model's
                 symbols or for a partial last byte.              partial byte carries its count on the new        latency check.
                                                                  ``dec_count`` port.
R3     medium    A deadline release decided the newest symbols    Fixed. A deadline release takes about the        The model's error-rate check at slow rates, and
                 of a block with almost no merge depth.           oldest quarter of the stored symbols, in         bench run ``slow``.
                                                                  groups of 32, and leaves the rest to merge.
R4     high      Each reset cleared live handshake state in the   Fixed. A reset reaches the other domain only     Bench runs ``core_reset``, ``apb_reset``,
                 other domain asynchronously, so enables could    through a two-flop synchronizer, as a            ``resets_min``; the crossings check at
                 change inside that clock's setup window.         synchronous clear with priority, and the         sign-off.
                                                                  toggles take three flops.
R5     medium    With one reorder buffer, a sink that takes one   Fixed. The output has two halves of 256          Bench run ``sink16`` (``dec_ready`` high one
                 byte every 16 cycles (exactly the average rate)  symbols, one filled by the traceback while the   cycle in 16), bit-exact, with the latency
                 made the next traceback wait about 240 cycles.   other is sent.                                   bound and no input stall.
=====  ========  ===============================================  ===============================================  ==============================================

Review of the revised plan
--------------------------

The revised specification (interleaved ring pairs, the release rules, the
``dec_count`` port, the output halves and the reset crossings) was reviewed
again by a reviewer who had only the statement of work, the original plan and
the revised specification. The reviewer worked the release rules through a
cycle model of their own.

=====  ========  ===============================================  ===============================================  ==============================================
case   severity  failing case                                     outcome                                          covered by
=====  ========  ===============================================  ===============================================  ==============================================
V1     medium    A sink taking one byte every 16 cycles, with a   The bound is now stated with ``dec_ready``       Bench run ``sink16`` at full rate; the slow
                 source that slows after two blocks, made a       high. The one-in-16 sink meets it at full rate   source with that sink is a listed limitation
                 deadline release wait for a free half; one       only, which the specification now says.          in the specification.
                 symbol took 2,604 cycles.
V2     medium    Six index-phase bits, one per ring region,       Fixed. Eight bits indexed by the block number    Bench run ``ringfull`` after a deadline
                 could not cover the seven blocks that the words  modulo 8.                                        release, with an index-phase change.
                 from :math:`K` to :math:`K + 1527` can span; an
                 overwritten bit would trace back with the wrong
                 index.
V3     medium    A reset cleared crossing data that the other     Fixed in ECO 1. The APB capture registers and    Bench runs ``core_reset``, ``apb_reset`` and
                 clock was sampling: an access acknowledged just  the core's read-data register have no reset. A   ``reset_crossings`` (ECO 1).
                 before a core reset returned 0 with OKAY, and    core reset during a macro write may corrupt
                 ``presetn`` during a CTRL write could load a     that one word, which the specification says.
                 mix of old and new bits.
V4     medium    ``dec_count`` and partial bytes change the       No change. A padded byte would shift every       Bench run ``slow`` (partial bytes).
                 8-bit packed interface; a frame synchronizer     later symbol and holding it would break the
                 that ignores ``dec_count`` slips.                latency bound for a stopped source, so the
                                                                  frame synchronizer must read ``dec_count``.
                                                                  Partial bytes occur only below one symbol in
                                                                  64 cycles.
V5     low       The 12-bit count-cycle age wraps after an        Listed in the specification. The latency bound   Not tested.
                 output stall of over 4,096 cycles and delays a   does not hold across such a stall in any case.
                 release by up to about 2,000 cycles.
V6     low       "Counted at the end of cycle :math:`t + 13`"     Fixed. A word is counted in cycle                The model and the bench runs ``slow`` and
                 with "2,058 cycles ago" gave the deadline at     :math:`t_n + 14`, which gives the deadline at    ``gap``, bit-exact.
                 :math:`t_R + 2071`, not the stated 2,072.        :math:`t_R + 2072`.
V7     low       D = 2 does not hold where the index phase        Fixed in the derivation (D = 3); 15 bits still   The model's spread assertion.
                 changes, where two symbols share one index.      suffice (11,656 below 16,384).
V8     low       Reference phases in 32nds merge some symbol      The model's error-rate check compares with a     Model check at 8 and 10 dB.
                 combinations (36 distinct pairs for k = 4), a    floating-point detector that uses the exact
                 loss that the 0.5% figure does not cover.        phases.
=====  ========  ===============================================  ===============================================  ==============================================

Floorplan revision review
-------------------------

The south band's layout by units, the wider met4 strap pitch in the south
band and the edge feed of the supplies were reviewed against the statement of
work and the plan by one reviewer who had no part in them. The reviewer
estimated the sizes from the plan (about 410,000 um² of cells), while the
synthesized netlist has 645,490 um², so some of the figures below differ from
the reviewer's. Each finding has its failing case, the change it led to, and
the run that covers it.

=====  ========  ===============================================  ===============================================  ==============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ==============================================
FR1    high      The drop is judged against the whole 3% from     The integration notes give the block's drop      The sign-off IR check with the feed points of
                 the strap ends, but the block's drop and the     with the feed at both ends of every met5         signoff/cpmd_power.toml (trial 8: 0.330% VDD,
                 parent's grid add, and the strap geometry that   strap, the strap width, pitch and offset, and    0.326% VSS, 5.9 mV at 115 mW; trial 12 with
                 the parent must meet is not stated.              the share that is left to the parent.            the trimmed grid: 0.349% on each rail, 6.3 mV
                                                                                                                   at 116 mW).
FR2    high      Sharing the spare width stretches the columns,   The spare width stretches the columns by 14%,    Setup at the slow corner on the lane-to-ACS
                 so the lane-to-ACS loop crosses 0.8 to 1.4 mm    not 68%, since the cells are larger than the     and ACS-to-lane paths after the tree, at
                 in every cycle.                                  plan's estimate. Both loop directions are        global route and at sign-off.
                                                                  register to register within one 12.8 ns cycle.
FR3    medium    The correlator-to-lane and lane-to-ACS           Noted. The lanes' two tails are now stated.      Global route of trial 10: no gcell over
                 boundaries carry about 800 and 700 horizontal                                                     capacity, demand per area in the trial's
                 nets, near the met3 capacity of the ACS's                                                         record (met3 at 73% in the ACS area).
                 height. A lane takes two tails, not one.
FR4    medium    The ACS column is the widest, on the loop, and   The ACS area keeps its size, since its fill is   The placed picture by unit and the setup
                 the clear strips above and below serve no        set by the area and its pins are the densest.    figures of FR2.
                 named wires.                                     The strips carry the lanes' wires round the
                                                                  area's corners and the decisions north.
FR5    medium    The east units lie 2.9 to 3.3 mm from the clock  The clock tree has taps for the south band's     flow/check_clock_tree.py per branch, and the
                 entry, as far as the macros, and gate enables    east half and the gates at the taps; the         setup checks of the clock gates' enables at
                 cross 2.4 mm to gates that sit early in the      gates' enables are timed as setup checks.        sign-off.
                 tree.
FR6    medium    Traceback to reorder buffer, ring control to     No change. Every such path is one register to    Sign-off setup in every mode and corner.
                 ``smp_ready`` and the sample broadcast to        register or port cycle, and the port budgets
                 correlator 3 cross most of the die in one        stand.
                 cycle.
FR7    medium    Pin positions and layers are not given, and the  Pins are assigned to edges by group, and the     The floorplan check in CI (pin sides) and the
                 APB pins cannot fit beside the west column.      placer spreads them along their whole edge.      port budgets at sign-off.
FR8    medium    The derived sizes (outline, macro positions,     The specification gives the die, the macro       The floorplan check in CI, and the views'
                 band height, column boxes) are missing.          positions and every area's box.                  LEF check of the die size.
FR9    medium    Halos and keep-outs beside the macros are not    The specification states the 10 um halo and      The floorplan check in CI, and pin access and
                 stated.                                          the gaps without rows.                           the router's violations at the macro pins.
FR10   low       How the areas and their fills are held during    The specification says: exclusive regions        The placed picture and the density table of
                 placement, and what holds after release, is      during global placement with one target          trial 10.
                 not stated.                                      density, removed before repair.
FR11   low       The eight chains are not assigned to areas or    No change. The chains are stitched by location   The scan shift simulation on the final
                 domains.                                         after placement and have lockup latches where    netlist, and shift-mode hold at sign-off.
                                                                  the clock changes.
FR12   low       The rail current of 0.1 uA/um is not derived     The specification derives it from the            The sign-off IR check (FR1).
                 from the workload's power.                       workload's 115 mW.
=====  ========  ===============================================  ===============================================  ==============================================

Clock tree revision review
--------------------------

The clock trees built by the flow's own script (an inverter trunk, taps,
gate copies at the taps, 16-register leaves, a ``pclk`` tree, and a trunk
of its own for the channel's taps) were reviewed against the statement of
work and the plan by one reviewer who had no part in them. The reviewer
read the specification's Clock trees section as it stood before trial 12,
whose budget table still gave tree 10c's latest path.

=====  ========  ===============================================  ===============================================  ==============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ==============================================
CR1    high      The budget table gives tree 10c's latest path,   The table now has a row for the channel's        flow/check_clock_tree.py on the final
                 not the channel trunk, whose riser adds a        riser and gives the final tree's latest          database with its SPEF, per branch, at every
                 stage, so the channel branch may become the      paths. The insertion limit is a listed miss      corner and mode (trial 12).
                 latest against a 3.5 ns cap with no margin.      with its best figure.
CR2    high      The section does not say what drives the         The specification states that the root's         The sign-off structure and clocks groups, the
                 channel's clkbuf_16. Driven from the pin, the    output drives the riser. A first form with a     scan shift simulation and the bench on the
                 channel would see an inverted clock.             second root on the pin was built and dropped.    final netlist (trial 12).
CR3    high      No limit is set on the skew between the SRAM     No change. The SRAM clock pins hang on branch    Sign-off setup and hold at every corner on
                 clock pins and the registers that write or       buffers with no leaf, balanced with the rest,    every macro path, and the SRAM pin arrivals
                 read them.                                       and every macro path is timed at sign-off.       of flow/check_clock_tree.py (trial 12).
CR4    medium    The channel shares only the pin and the root     No change. Every crossing path between the       Sign-off hold at the fast corner with SPEF and
                 with the south band, so derates act on nearly    trunks is timed with the 5% derates at every     derates, and the fast-corner skew of
                 the whole insertion of their crossing paths.     corner.                                          flow/check_clock_tree.py (trial 12).
CR5    medium    The gate copies' enables fan out across the      No change. OpenSTA times each copy's enable      Sign-off setup in ``func`` at the slow corner
                 die and are clocked early.                       against that copy's own clock, and repair        (trial 12).
                                                                  treats those paths as any other.
CR6    medium    Which transition limit binds the clock path is   The SDC's 0.5 ns design-wide limit binds every   flow/check_clock_tree.py (tree slew at every
                 not said, and the SRAM clock pins have no        pin of both trees, the SRAM clock pins           corner, clock-pin slew at the typical corner)
                 target.                                          included.                                        and the sign-off electrical and clocks groups.
CR7    medium    The insertion that the parent balances to is     The integration notes give the insertion and     The integration notes' clock latency table,
                 not given per corner and mode, and the pin's     skew per corner from the final run, counted      from flow/check_clock_tree.py on the final
                 driver model may be counted twice.               from the pin with the driver model's delay.      database (trial 12).
CR8    medium    Hub positions in the channel are not given, and  The channel's hubs are placed by the script in   Global route without overflow and the tree
                 a hub net may exceed the 1.3 mm rule or crowd    the channel, and their nets stay on met3 and     slew of flow/check_clock_tree.py at global
                 the channel and the west gap.                    met4.                                            route and on the final database (trial 12).
CR9    low       The pin's position is not fixed.                 ``core_clk`` is placed on the west edge within   The floorplan check in CI (pin sides).
                                                                  40 um of the south-west corner.
CR10   low       Shift hold across trees and lockup latches is    No change. Chains change clock only through a    Sign-off hold in ``shift`` at every corner,
                 not discussed.                                   lockup latch.                                    and the scan shift simulation on the final
                                                                                                                   netlist (trial 12).
=====  ========  ===============================================  ===============================================  ==============================================

Snapshot multiplexer and gap buffer review
------------------------------------------

Two changes made for trial 14 were reviewed against the statement of work
and the plan by one reviewer who had no part in them: the snapshot
multiplexer placed with the snapshot registers outside the channel, and the
repair at global route that first moves stray buffers back to their drivers
and buffers the nets that cross the lower macro row at the mouths of their
gap. The reviewer read a short description of both and no code. Trial 15
(runs/trial_15.rst) took the changes to sign-off, with the buffers at the
gaps judged in a second work tree at global route (trial 15g), so every row
now has its run: flow/check_clock_tree.py on final 15 (SR1: insertion and
skew at the slow corner missed, as listed in the README), the stray count
at global route (SR2), sign-off hold in both modes at every corner (SR3:
passed) and setup at the slow corner (SR4: the snapshot macro's inputs at
+3.018 ns, none among the 13 failing endpoints), the floorplan log and crossing counts
(SR5, SR6), trial 15g's congestion report (SR7) and the scan shift
simulation on final 15 (SR8: passed).

=====  ========  ===============================================  ===============================================  ==============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ==============================================
SR1    high      The snapshot register's clock gate stays in the  No change. The tree builder puts a copy of each  flow/check_clock_tree.py on the final
                 channel, so its gated clock crosses the macro    clock gate at the taps of its registers, so the  database, and sign-off's clock gating checks.
                 row and may break the insertion and skew         snapshot registers' copies stand at south band
                 limits.                                          taps. Each copy's enable is timed against that
                                                                  copy's clock.
SR2    high      repair_design after the move legalizes new       The stage counts the buffers that stand more     The global route summary (stray count after the
                 buffers off the macros again, and the move may   than 50 um outside their nets after the repair   repair: 179 on trial 15) and sign-off's slew
                 take clock buffers.                              and reports them. Only buffers between two       and capacitance checks.
                                                                  signal nets move, so no clock buffer does.
SR3    high      Setup is repaired at the slow corner only, and   No change. repair_timing repairs setup and hold  Sign-off hold in ``func`` and ``shift`` at
                 hold is not repaired after the buffers move.     at the slow and fast corners with a hold margin  every corner.
                                                                  of 0.05 ns, and the flow's SDC leaves the test
                                                                  ports free so that shift paths are repaired
                                                                  too.
SR4    medium    The word select crosses the row south and the    No change. Both are one register-to-macro path   Sign-off setup at the slow corner on the
                 word crosses back north in the same cycle.       within the 12.8 ns cycle, with the macro's       snapshot macro's data pins.
                                                                  typical view derated by 10%.
SR5    medium    The rule for the multiplexer's cells may take    The set is taken at the floorplan, before scan   The floorplan log of trial 14 (172 cells) and
                 the macro wrapper's logic or scan buffers.       stitching, from history unit cells only, and     the crossing count at placement.
                                                                  stops at registers and macro pins.
SR6    medium    With no region of its own, the multiplexer may   The channel region is exclusive, so the          The crossing counts at placement: 179 nets on
                 be drawn into the channel or a gap.              multiplexer cannot enter it, and the gaps hold   trial 14 and 177 on trial 15, against 379 for
                                                                  no rows. Trial 14's global placement diverged    trial 12. Trial 15's placement log: every
                                                                  and was reverted at an overflow of 0.245. Since  region reached the target overflow, with no
                                                                  trial 15 the snapshot registers and the          divergence.
                                                                  multiplexer belong to the ACS's exclusive area
                                                                  (flow/floorplan.tcl).
SR7    medium    Each net takes the nearest gap, which may crowd  The buffers take the gap of the shortest path,   The congestion reports of global route after
                 the west strip and the gap west of column 1.     and global routing reports overflow after each   each repair step: in trial 15g, 2 gcells were
                 The description miscounted the gaps.             step. The row has a strip at the west edge,      over after 266 buffers on 167 nets, and
                                                                  three gaps between columns and the strip east    repair_timing then stopped with EST-0104, so
                                                                  of the macros.                                   the step stays off (runs/trial_15.rst).
SR8    low       The setup margin's relation to the uncertainty,  The 0.2 ns margin comes on top of the 0.38 ns    The record of trial 14 (settings and stage
                 the legalization after each move, the scan       uncertainty. Each step legalizes and routes      order) and the scan shift simulation on the
                 restitch and the estimate marks are not stated.  again. Scan chains are stitched after global     next final netlist.
                                                                  placement, so they follow the moved flops.
                                                                  Paths into the macros remain estimates.
=====  ========  ===============================================  ===============================================  ==============================================

Snapshot registers in the ACS's area
------------------------------------

One reviewer who had no part in the change read the statement of work, the
plan and a short description of it (the snapshot registers and their
multiplexer joining the ACS's area for global placement, trial 15) and no
code. Each finding has its response and the run that covers it.

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
AR1    high      The snapshot registers' clock gate may stay in   No change. The tree builder puts a copy of each  flow/check_clock_tree.py on final 15 over all
                 the channel, so that their gated clock crosses   clock gate at the taps of its registers (SR1),   7,306 sinks (the slow-corner insertion and skew
                 the lower macro row and breaks the insertion     so the snapshot registers' copies stand in the   misses are listed in the README) and sign-off
                 and skew limits, and the gate's enable crosses   south band. The enable crosses the row as one    setup at the slow corner, with no clock gate
                 the row uncounted.                               net and is among the 177 counted.                among the 13 failing endpoints. The original
                                                                                                                   gate's SCE pin is among the slew misses (0.514
                                                                                                                   ns).
AR2    high      The change gives no routing figure, though the   No change. Global route reports the overflow of  Grt 15: no gcell over on the first route and
                 earlier failure was overflow in the gaps, and    every route of the stage. No routing guide       after the repairs, 4 after the diodes, all in
                 the word may take the west strip beside the      steers the word, and no per-gap track use is     the ACS's area; route 15 with no violation;
                 clock trunk.                                     reported.                                        sign-off routing and drc. Crosstalk on the
                                                                                                                   trunk is not analysed, since the flow has no
                                                                                                                   noise analysis.
AR3    medium    The word's route is nearer 2 mm than 1 mm, and   No change. Each is one register-to-macro path    The snapshot macro's inputs at +3.018 ns at the
                 a select register in the channel would cross     within the 12.8 ns cycle, with the macro's       slow corner (a session on final 15 with the
                 the row twice in one cycle against a             typical view derated (SR4).                      final stage's slow SPEF). Sign-off's slew
                 typical-only macro model.                                                                         report names no snapshot macro pin, but one
                                                                                                                   gate of its wrapper (u_snapshot_ram _4_, 0.509
                                                                                                                   ns).
AR4    medium    About 8,000 um2 of snapshot logic in the ACS's   The flow sizes the ACS's area from its cells,    The fill table of the specification (33% at
                 area lengthens the recursion paths and adds      so it grew with them: 13,253 cells and a box     placement) and the congestion picture of grt
                 local nets in the block's densest routing.       645.84 um wide on trial 15, against 12,841       15. 38 of the 60 slew nets of final 15 lie in
                                                                  cells and 606.74 um. No region of its own was    or beside the ACS's area, two of them snapshot
                                                                  given to the snapshot logic.                     register inputs, and 11 of the 13 failing setup
                                                                                                                   endpoints are registers of one ACS state.
                                                                                                                   Whether the snapshot cells cost those paths is
                                                                                                                   not shown, since trial 14 did not reach
                                                                                                                   sign-off.
AR5    medium    A stage added to the load enable or select       No change. The change moves cells only. The RTL  The bench compares every snapshot and quality
                 would capture metrics of two steps or write the  and its load schedule are those of the RTL       word that a case gives with the model (sign-off
                 macro a cycle early.                             freeze.                                          bench, final 15's RTL), at 32 lanes in sign-off
                                                                                                                   and 64 lanes in CI, and sign-off gatesim runs
                                                                                                                   the final netlist.
AR6    low       The short paths from the metric registers to     No change. Hold is repaired at global route      Sign-off hold at the fast corner passes at
                 the snapshot registers may need many hold        with a 0.05 ns margin.                           +0.063 ns. The hold buffers in the ACS's area
                 buffers at the fast corner.                                                                       were not counted.
AR7    low       Chains assigned before placement would run from  No change. flow/scan_stitch.tcl stitches the     The crossing count of 177 is read from the
                 the channel to the south band and back.          chains by location after global placement, in    placed database after stitching; the scan shift
                                                                  eight chains of 919 to 920 flops.                simulation passed through all eight chains of
                                                                                                                   final 15.
AR8    low       Repair buffers may land in the column gaps that  No change. The gaps hold no rows (1,220 row      flow/check_floorplan.py on place 15 and
                 the macro pins, the trunk and the straps need.   segments cleared at the floorplan), so no cell   sign-off placement on final 15.
                                                                  can be placed there.
AR9    low       The select and write enable may be unknown       No change. The record sequence is reset by the   The four-state simulation after reset (make
                 after reset, and a reset during the eight        core reset, and the specification's section on   reset-x, in CI).
                 writes leaves a partial snapshot that APB can    snapshots states what a reset during a write
                 read.                                            leaves.
AR10   low       The plan's tables do not place the snapshot      The specification's floorplan section now        The count of 177 is measured on the placed
                 register, its gate or the new region, and the    places the snapshot registers and multiplexer    database, not derived, and the floorplan log of
                 figure of 177 assumes no other reader of the     in the ACS's area. The multiplexer's cells are   trial 15 (172 multiplexer cells).
                 240 bits in the channel.                         every history-unit gate that the 240 bits reach
                                                                  before a register or macro pin (SR5). No
                                                                  crossing table per gap is given.
=====  ========  ===============================================  ===============================================  ===============================================

Reset crossings (ECO 1)
-----------------------

One reviewer who had no part in the change read the statement of work, the
plan, the specification's section Resets, the interface description's
sections Registers, Where requests meet and Resets, the patched RTL and the
new bound on ``presetn``. The reviewer also simulated the two APB and core
crossing modules with delays on the four crossing paths and a model of late
flag resolution: 1,000 random orders and overlaps of the two resets at and
above their minimum lengths, 233,159 accesses, with no access lost, replayed,
served from stale data or accepted in reset. Each finding has its response
and the test or run that covers it.

=====  ========  ===============================================  ===============================================  ===============================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ===============================================
RC1    medium    The 12.8 ns bound on ``presetn`` to the core's   The bound is half a period (6.4 ns), so the      ECO 1 sign-off timing (the bound in the
                 flag leaves no margin for skew and a late        flag lags the toggle's clear by half a period    ``func`` SDC). The minimum delay of the
                 resolution of the flag's first stage: with the   at most, and the other half covers skew and a    toggle's clear path is not reported: it runs
                 flag path at 12.8 ns and the toggle's clear at   late resolution of the flag's first stage.       through clear-to-Q arcs, which the timing run
                 0.1 ns, 10 of 1,280 phases of a model replayed                                                    does not trace.
                 the last access, and a replay now repeats a
                 real access (a second CLEAR) since the capture
                 registers keep their contents.
RC2    medium    Both flags take the other domain's reset from    No logic change. The interface description now   Not tested: the bench runs both clocks
                 its port, so with ``core_clk`` stopped while     says that both clocks must run through each      throughout.
                 ``core_rst_n`` rises the APB side sees the core  reset's minimum length and its release, as the
                 as up while the core is still in reset; a CTRL   minimum lengths in cycles already assume.
                 write then waited over 30 ``pclk`` cycles and
                 took effect once the clock started.
RC3    low       The interface row for ``core_rst_n`` during an   The row now says the access ends with            Bench run ``reset_crossings``: 84 reads with
                 access promised the served data for any access   ``PSLVERR``, or with the served data, and with   ``core_rst_n`` falling 1 to 3 ``pclk`` cycles
                 that the core had served, but the flag crosses   the served data when it was served three         before their end, each OKAY with its data.
                 in two ``pclk`` stages and the acknowledge in    ``pclk`` cycles or more before the reset.
                 three, so an access served shortly before the
                 reset ends with ``PSLVERR``.
RC4    low       With the flag path at 12.7 ns and a late         The 6.4 ns bound of RC1 puts the last such       Reasoning on the bound; not simulated with
                 resolution, a write reached the core 38.5 ns     write at the second edge after the flag's first  delays.
                 after ``presetn`` fell, past the three           stage samples, at most 32 ns after ``presetn``
                 ``core_clk`` cycles (38.4 ns) that the           falls.
                 interface gives.
RC5    low       With no reset on the read data, the response to  No change. APB gives ``PRDATA`` no meaning on a  The four-state simulation after reset (``make
                 the first write after power-up carries unknown   write.                                           eco1-reset-x``) passes: no control output is
                 ``apb_prdata``.                                                                                   unknown.
RC6    low       The interface still said that ``presetn``        Both documents corrected.                        Documents only.
                 clears the crossing state, the specification
                 left out the memory wait among what the APB
                 flag clears, and nothing stated that the clocks
                 must run.
RC7    low       A parameter that removes the synchronizer's      The patch ties ``rst_n`` of the two flag         Lint of the patched RTL; ECO 1 sign-off
                 reset leaves ``rst_n`` unread (a new lint        synchronizers high and leaves the module as it   timing.
                 warning), and the ECO repairs no timing, so the  is. The bound is judged by the ECO's timing
                 layout must already meet the new bound.          report and sign-off.
=====  ========  ===============================================  ===============================================  ===============================================
