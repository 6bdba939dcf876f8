Clean-checkout build 1
======================

``make signoff`` in a fresh clone, with build/ a link to an empty folder,
as release 1.0 needs it: every stage rebuilt from committed files, then
the project's own checks (with ``-k``) and ``signoff run
signoff/cpmd.toml -j 8``. Threads are pinned by flow/config.mk (12 for
the route, 8 for the ECO rounds), so a stage repeats at its settings; the
route stage did not repeat trial 15's layout (below).

How it ran
----------

- Route stage (synthesis to detailed route with its diodes): in the clone
  at commit 35aebe8, whose stage inputs equal those of fcf7a7a and later
  commits (the stamps, rewritten without the checkout's folder by commit
  d1eef92, equal the earlier ones in every checksum and setting); about
  3 h 10 min. Its global route read setup -- on the repair's global-route
  parasitics -- +0.105 ns at the slow corner with no gcell over, where
  trial 15's read -0.050 ns with 4 gcells over one track, so the final
  stage starts from another layout than final 18c's.
- Final stage (flow/eco.tcl, the five rounds of flow/config.mk): at commit
  fcf7a7a. Three earlier starts, each stopped within its first round, are
  in runs/eco_18.rst. Round 1 finished in 10,588 s at low priority beside
  other runs and wrote its state (flow/eco_state.tcl); the run stopped as
  round 2 began. Started again with ``make signoff`` at 10:35 UTC on
  2026-12-27, the stage printed ``ECO resumed after round 1`` with the
  recorded checksum of round 1's database and went on with round 2: the
  first resumption in a real run.
- The clone's checkout was moved from fcf7a7a to a92b458 while round 2 ran;
  the commits between change documents, runs/signoff.csv and
  signoff/pending only, none of them an input of a stage.

Rounds
------

Figures of each round's own extraction (the kit's maximum rules at the
slow corner, minimum at the fast one), from the stage's log.

=====  ========================================  =========  =========  =====  ==========  ==========
round  what it changed                           setup ss   hold ff    slew   DRC after   time (s)
=====  ========================================  =========  =========  =====  ==========  ==========
1      clock rebalance (26 balancing buffers     -0.035     +0.031     194    0           10,588
       out), 166 cells, every net routed again
2      slew and capacitance repair (4 port       +0.237     +0.033     14     0           5,438
       buffers halfway, 20 driver buffers),
       95 cells, 259 nets routed again
3      ``clock_trunk_1`` inv_16 -> clkinv_16     +0.111     +0.057     3      0           9,664
       (moved 27.2 um by legalization), 3
       long nets buffered halfway, 18 cells,
       46 nets and 361 kept-guide nets routed
=====  ========================================  =========  =========  =====  ==========  ==========

Setup TNS is 0 from round 2 on; slow-corner hold +0.325 ns and fast-corner
setup +4.18 ns in every round; no antenna violation after any round.

- Round 1's detailed route took 4,342 s, and its three antenna passes
  2,562, 1,832 and 518 s (311, 23 and 3 nets over the ratio).
- Round 2's detailed route took 4,143 s (0 left), one antenna pass 883 s.
- Round 3's detailed route took 7,497 s: its guides-tiles iterations 5 to
  7 each took about 30 minutes on one worker with 77, 74 and 74
  violations left (shorts and spacing on met1 and met2), and the first
  stubborn-tiles iteration brought them to 5, then 0. In development the
  same round stood at 39 through the guides-tiles iterations and the
  stubborn-tiles iteration cleared them (2,599 s). Two antenna passes
  followed (669 and 630 s).

Clock tree between rounds
-------------------------

flow/check_clock_tree.py (``--mode func``) on the databases of rounds 2
and 3, copied out of the running build, with the round's slow-corner SPEF
for every corner (so typical and fast are pessimistic; the final check
reads 6_final.spef):

=======  ==========  =========  =============  =====================================
round    insertion   skew       worst tree     over 0.5 ns
         slow (ns)   slow (ns)  slew slow (ns)
=======  ==========  =========  =============  =====================================
2        3.420       0.503      0.5235         5 pins, all on the ``clock_trunk_1`` net
3        3.427       0.585      0.476          none
=======  ==========  =========  =============  =====================================

Round 3's trunk swap took the trunk net under the 0.5 ns tree-slew limit,
as it did in development (0.65 to 0.37-0.45 ns), and made its branch
earlier (its earliest sink 2.993 to 2.842 ns), which raised the skew to 0.585
ns against the 0.6 ns limit. The earliest sinks are again under the tap
``clock_tap_91`` (228 sinks, 2.842 to 3.050 ns). A what-if in OpenSTA on
round 3's database (an uncommitted probe script that replaces the tap's
master with ``replace_cell`` and reads every sink's arrival with
flow/check_clock_tree.py's procedures, slow corner, same SPEF) gave with
the fifth round's buf_8: earliest 2.890 ns, latest 3.427, skew 0.537 ns,
tap sinks 2.932 to 3.145 ns, tap output slew 0.403 ns. The fifth round
therefore stays as flow/config.mk holds it.
