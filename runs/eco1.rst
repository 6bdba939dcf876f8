ECO 1: reset crossings
======================

Release 1.0 lost or misplaced register data at the APB port when one
domain's reset met an access to the other. Three causes were found in the
frozen RTL and SDC:

- ``u_registers`` cleared ``core_rdata`` under ``rst_n``. A read that the core
  had served, with ``core_rst_n`` falling 1 to 3 ``pclk`` cycles before the
  access ended, passed the acknowledge to the APB side ahead of the
  core-down flag and ended OKAY with the cleared value (0). ``u_apb``
  cleared its capture registers under ``prst_n`` in the same way, which a
  zero-delay simulation cannot show.
- ``u_apb.u_core_reset_sync`` was reset by ``prst_n`` to "core up". With
  ``presetn`` overlapping ``core_rst_n`` and released first, an access in
  the first allowed cycle toggled the request towards a core in reset;
  the flag then ended it with ``PSLVERR`` and cleared the toggle, and the
  core, once out of reset, served the toggle and its clear as two
  requests. Request and acknowledge stayed one access apart until
  ``presetn`` was pulsed alone. ``u_registers.u_apb_reset_sync`` had the
  same form in the other direction (reset by ``rst_n`` to "APB up").
- ``presetn`` was bounded at 40 ns, so a layout could show the core the
  toggle's clear before the APB-down flag; with capture registers that keep
  their value, the core would replay the last access.

The ECO leaves the frozen RTL, testbench, SDC and flow as they are. Make
applies three patches to copies under build/eco1 (``make eco1-rtl``,
``make eco1-constraints``):

- eco/eco1/rtl.patch takes the reset off the capture registers and
  ``core_rdata`` (their load conditions unchanged) and ties ``rst_n`` of
  both flag synchronizers high, so that each follows the other domain's
  reset at every edge of its own clock.
- eco/eco1/constraints.patch bounds ``presetn`` to the core's flag at half a
  ``core_clk`` period (6.4 ns). One period was the first bound; the design
  review (doc/design_review.rst, RC1) showed that a late resolution of the
  flag's first stage then still lets the toggle's clear through first.
- eco/eco1/tb.patch adds the bench test ``reset_crossings``: reads of ID,
  CTRL and QUALITY[1] that the core has served, with ``core_rst_n``
  falling 1 to 3 ``pclk`` cycles before their end in 7 steps of one
  ``core_clk`` period at 4 clock phases (84 reads), and six passes of
  ``presetn`` and ``core_rst_n`` overlapping at their minimum lengths, with
  access A (a read of QUALITY[0] or a write of 3 to CTRL) in the first
  allowed cycle while the core is in reset and access B, a read of
  QUALITY[1], 4 to 6 cycles after ``core_rst_n`` rises, then reads of CTRL,
  ID, QUALITY[0] and SYMBOLS. The runs ``slow`` and ``gap`` are played in
  one run (``slow_gap``, with a core reset between them), since the
  sign-off bench takes at most twelve runs.

Tests before and after
----------------------

The new test on the frozen RTL with the patched testbench (Verilator, 32
lanes) fails:

.. code-block:: text

   ERROR at 31830.9 ns, core cycle 2487: ID read ended OKAY with 00000000, expected 43504d44; core_rst_n fell 41.2 ns before its end
   ERROR at 31148.3 ns, core cycle 2433: A reads QUALITY[0], core_rst_n 40.0 ns after presetn, B in cycle 4: B read QUALITY[1] as 0a031fd6 with PSLVERR 0, expected 0b032004
   ERROR at 31508.3 ns, core cycle 2462: A reads QUALITY[0], core_rst_n 40.0 ns after presetn, B in cycle 4: ID: read 00000000, expected 43504d44

In the passes where A writes CTRL, CTRL then read 3: the refused write had
taken effect. Each half of the test fails with its own cause put back alone
(``core_rdata`` with its reset, or the APB flag on ``prst_n``). On the
patched RTL every one of the 84 served reads ends OKAY with its data and
every access of the overlap passes returns its own data.

``signoff run signoff/cpmd_eco1.toml --only lock,design,bench,coverage,mutants -j 3``
on the patched copies: lock, design, bench (12 of 12 runs), coverage and
mutants pass, 569 s for the mutants. Coverage is 100% of lines and 99.63%
of branches (the one branch left is the test-mode bypass of the reset
synchronizer), and mutants 27 of 30 (90%) and 17 of 20 in control (85%),
with the six survivors of runs/mutants.rst. ``make eco1-reset-x`` passes
(no unknown control output after reset), and ``make eco1-bench-lanes64``
passes all twelve runs at ``BM_LANES`` = 64.

Not shown by any test: the capture registers' clear near the core's edge
(zero-delay simulation cannot show it), and the mirror flag
``u_registers.u_apb_reset_sync``, whose reset put back alone leaves every
run passing, because both toggle ends are already 0 when the core leaves
reset with ``presetn`` low.

Layout
------

eco/eco1/eco.tcl runs on the final database of release 1.0 (``make
eco1-gds``). It puts a ``conb_1`` on a run of filler sites near each of the
49 flops, ties the flop's ``RESET_B`` or ``SET_B`` to its high output,
removes buffers and diodes of the reset trees that are left with no load,
legalizes the new cells with every other cell locked, drops the wires of
the changed nets alone and routes them, then repairs antennas, fills,
extracts and times each mode and corner as flow/eco.tcl does. It checks
that every listed pin is on a tie-high net, that no other reset pin moved
to another net, that no net lost its driver or its loads and that the
router left no violation, and fails otherwise (each of these seen to fail
on a small test block with a mutated tie, a skipped buffer removal and an
unknown register).

Synthesis of the patched RTL (``make eco1-synth``, 1 min 59 s) differs from
release 1.0's netlist in exactly these 49 flops, which lose their reset,
and in nothing else.

The final database of release 1.0 does not exist on the build machine of
this run, since its rebuild takes about 11 hours, so the script was tried
on databases of a rebuild at commit 39a54af (build folder of its own, 3
threads):

========================  ===============================================  ==========================
database                  result                                           time
========================  ===============================================  ==========================
placed, clock tree        49 ties on 74 to 76 filler sites, 0 moved by     the script without routing
(own fill)                the legalizer; one reset buffer removed
                          (``load_slew58602``, ``buf_12``); GDS merge,
                          picture and the supply-feed check pass; scan
                          shift on the ECO netlist passes (8 chains)
global route              up to global route in 36 s, the 380 trunk and
                          tap nets on their kept guides
route stage, trunk nets   303 violations after the first detailed route,   stopped after the second
routed again              the same 303 after the second; nearly all are    pass
                          met3 spacing and shorts of a rerouted clock net
                          against signal and supply nets
route stage, trunk nets   924 violations after iteration 0, 869 after      stopped at the second
kept                      iteration 1                                      pin-access retry
route stage, trunk nets   869 after each of three passes of 24 iterations  3,030 s of detailed route
kept, 8 threads           (861 met3 spacing, 8 shorts), each with a        at 8 threads
                          clock trunk or tap net as its only source
========================  ===============================================  ==========================

Each detailed route at 3 threads spent about 13 minutes in pin access, and
every run met DRT-1231 (no access point) on reset pins that the ECO does not
touch (``u_trellis/u_acs/g_destination[8].u_state/metric[3]``, and in the
last run ``u_survivor/fetch_select[1]``); the script then drops those nets'
wires and routes again, as flow/eco.tcl does. Eco 1a ran an earlier form of
the script, and eco 1b the committed one. The route-stage database is not
the one the ECO is for: the final stage's five rounds route every net again
and rebalance the clock tree before it.

With the trunk nets kept, every violation left lies on a trunk or tap net
alone (``clock_trunk_channel_0_net`` 106, ``clock_trunk_channel_0_1_net``
87, and so on). This suggests that the router reads their wires back against
the spacing of their non-default rule and leaves the wires of nets that it
does not route as they are, which would also be why the final stage routes
the trunk nets again in every round. The script's default does the same, on
their kept guides (``ECO1_RULE_NETS = route``), as the final stage's rounds
2 to 5 did clean on their final databases.

The 8-thread run of eco 1b went on through the antenna check (0 nets), fill,
extraction and timing before the script failed on the 869 violations (3,300
s in all). On its extraction the new bound from ``presetn`` to ``core_clk``
reads a slack of +5.334 ns at the slow corner and +6.088 ns at the fast one
(at ``u_registers/u_apb_reset_sync/stage[0]``), so the path takes about 1.1
ns of its 6.4 ns. Its other figures are those of the stand-in, before the
final stage's rounds: func setup -0.034 ns and 255 slew pins at the slow
corner, hold +0.072 ns at the fast one.

Eco 1c ran the script as committed at 4fe09f8 (``ECO1_RULE_NETS = route``,
6 threads) on the database that rebuild 2's second final-stage round wrote
(6_1_fill.odb after round 2), the state from which the stage's third round
starts. The 49 ties took 75 filler cells' sites, none moved in
legalization, one reset buffer went (``load_slew58602``), and the 53
changed nets and the 356 trunk and tap nets, these on their kept guides,
routed with 0 violations after the first pass (detailed route 793 s; no
pin-access retry). No net broke an antenna rule, and the whole run took
1,095 s. Its timing is the round's own: func setup -0.024 ns and 10 slew
pins at the slow corner, hold +0.007 ns at the fast one, where the round
read -0.026 ns and 10 pins; the ``presetn`` bound reads +5.330 ns slow and
+6.087 ns fast.

``signoff run signoff/cpmd_eco1.toml --only`` with every group but bench,
coverage, mutants, rebuilt, levels, faults and record (5 cores, 2,727 s)
on eco 1c: lock, design, size, structure, placement, equiv, antenna, frozen,
crossings, grid, parasitics, corners, power, exceptions, clocks,
constrained, sdc, routing, macros, gatesim, ir, rtl, lvs and drc pass.
slack and electrical fail on the round's own figures above (-0.024285 ns
at ``u_trellis/u_acs/g_destination[12].u_state/metric[11]``, 10 slew pins,
worst 0.5368 ns), which the stage's rounds 3 to 5 work on, and goals
cannot be judged without the bench. The hand-off views written from eco
1c's results read back 12 of 12 checks, once the views' make was given an
ECO folder of its own (the views tree's constraints/ is the ECO's copy,
so the ECO's rule for that copy took it as its own source and removed it).

Rebuild 2
---------

The rebuild whose databases served above (commit 39a54af, the stage inputs
of release 1.0) reached another layout again. Its global route read setup
+0.060 ns at the slow corner and hold +0.065 ns at the fast one, with no
gcell over capacity (2 after the diodes), where release 1.0's read +0.105 ns
and trial 15's -0.050 ns. The route stage took about 2 h 25 min, with 0
violations and 0 antenna nets after two antenna rounds (734 and 504 s). The
final stage's first round took 5,961 s (detailed route 2,305 s, antenna
passes 2,200 and 580 s) and read setup -0.117 ns, TNS -0.838 ns and 169 slew
pins on its own extraction, against -0.035 ns and 194 pins in release 1.0's
first round. The second round took 3,868 s (detailed route 2,391 s, 0
violations; one antenna pass of 785 s) and read setup -0.026 ns, TNS -0.055
ns, hold +0.007 ns at the fast corner and 10 slew pins, where release 1.0's
second round read +0.237 ns, +0.033 ns and 14 pins. The stage was stopped in its third round
and resumed after round 2 in a later session (flow/eco_state.tcl). Rounds
3, 4 and 5 took 1,926, 1,685 and 1,467 s (detailed route 1,490, 741 and 709
s, 0 violations, no antenna net) and read setup +0.066, +0.026 and +0.075
ns at the slow corner, hold +0.048, +0.054 and +0.056 ns at the fast one,
and 3, 4 and 3 slew pins on their own extraction. The final database was
written at 08:04 UTC and the GDS and picture at 08:24, about 1 h 50 min
after the resumption.

``signoff run signoff/cpmd.toml --only electrical,slack -j 4`` on
rebuild 2's final database: slack passes (setup +0.0746 ns, hold +0.0563
ns), electrical fails on three pins at the slow corner, all loads of one
reset net, ``net66963``: ``fanout_tree_rst_n_0_14142/A`` 0.609 ns,
``fanout_tree_rst_n_0_9137/A`` 0.5865 ns and the diode ``ANTENNA_434``
beside the second (0.585 ns). The third and fourth rounds had each put a
buffer halfway on this net; its driver stands at (232.8, 783.4) um, south
of the SRAMs, and its loads lie 356 um apart in the channel between the
SRAM rows, about 430 um north. Rebuild 2 on its own is therefore not
signed off.

Release 1.1
-----------

``make eco1-gds`` at commit f49ea81 on rebuild 2's final database (8
threads, 17 min 57 s with the GDS merge): 49 ties and the split buffer
``eco1_split_buffer`` (``buf_8`` at 300.38, 1204.96 um, taking the three
loads of ``net66963``), one reset buffer removed, none moved by the
legalizer; 55 changed nets and 356 trunk and tap nets (on their kept
guides) routed with 0 violations in one pass (689 s), no antenna net. Its
own timing: func setup +0.075 ns slow, hold +0.056 ns fast, no pin over a
limit at either corner, ``presetn`` bound +5.331 ns slow and +6.087 ns fast.

Own checks (``make -k check-cases check-floorplan
eco1-check-clock-tree-final eco1-check-power-sources eco1-scan-shift
eco1-check-views``, with ``make eco1-reset-x`` before): all pass. Clock
tree: ``core_clk`` insertion 3.294 ns and skew 0.573 ns slow (1.886 and
0.300 typical, 1.311 and 0.196 fast), tree slew worst 0.450 ns; scan shift
through the 8 chains of the ECO netlist in 620 s; feed points equal
signoff/cpmd_power.toml; views 12 of 12.

``signoff run signoff/cpmd_eco1.toml -j 6 --record`` (09:30 to 10:10 UTC):
``SIGNOFF PASS cpmd_eco1: 30 passed; not applicable: rebuilt, levels,
faults, record``; it wrote the run's figures to runs/signoff.csv.
``signoff run signoff/cpmd_eco1.toml --release -j 6`` (10:15 to 11:39 UTC):
``SIGNOFF PASS cpmd_eco1: 31 passed; not applicable: rebuilt, levels,
faults``. Figures: setup +0.0746 ns (func, slow), +3.187 typical, +4.182
fast; hold +0.0564 ns (fast), +0.142 typical, +0.338 slow; worst slew
0.4936 ns slow (``u_trellis/wire60909/A``); worst capacitance 24.61 of 27.56
fF; clock-pin slew 123.7 ps typical; IR drop VDD 0.346% (6.23 mV), VSS
0.343% (6.17 mV); power 114.73 mW; 2,356 diodes, no antenna net; DRC and
LVS clean; synthesis 105,210 cells; coverage 100% lines, 99.63% branches;
mutants 90%, control 85%.

Correction to the Layout section above: synthesis of the patched RTL is
not equal to release 1.0's apart from the 49 flops. Its mapping differs
(105,210 cells against 105,342); sign-off's equiv and rtl checks judge the
ECO's final netlist against it and the RTL, and pass.

ECO 1 on other layouts
----------------------

Two runs of ``make signoff`` from clean checkouts of commit aeaa2fc, on
other machines, built the base and stopped in ECO 1. Their output read
``ECO1 routing: 400 violations after the antenna repair's route``,
``ECO1 FAIL 400 routing violations`` and ``[ERROR FLW-0979]``; the ECO's
database was then missing, and the sign-off run read ``SIGNOFF FAIL
cpmd_eco1 (not signed off): 7 passed``. Their layouts, reports and the
types of the violations were not available here. The script then routed
only the repaired nets after a repair, and read the count without routing
the nets in violation again.

eco/eco1/eco.tcl now does before each antenna repair's route what it does
before the first: the clock trunk and tap nets (the nets of a non-default
rule) lose their wires and go back on their kept guides (a rule net that
the repair gave a diode keeps the repair's guides), and after the route the
nets in violation are routed again, twice at most.

Rebuild 3 is the base flow of commit aeaa2fc from an empty build folder on
this machine (8 threads, 12 for detailed routing), taken to the route stage
and stopped there, since its final stage could not end within the session.
Its stage hashes equal rebuild 2's through detailed placement; the
clock-tree stage's differs again (``ccdc8563131b107f502c``). Global route:
setup +0.107 ns slow, hold +0.065 ns fast, no gcell over capacity after the
antenna diodes. Route stage: 4,268 s, 0 violations, antenna rounds leaving
8, 3 and 0 nets.

Stand-in S is the route stage's database with nets renamed as the final
stage does (no final-stage rounds: 261 pins over the slew limit at the slow
corner, setup -0.009 ns). On it, 8 threads each, several runs side by side:

==============  ======================  =========================================  ==========================
run             script, split pins      routing and antennas                       result
==============  ======================  =========================================  ==========================
eco 1d          aeaa2fc, as committed   0 violations; no antenna net               PASS, 841 s; setup -0.012
eco 1e          aeaa2fc, a data net     0 violations; 1 antenna net, 0 after its   PASS, 1,238 s; setup +0.015
                (test setting)          route
eco 1f          this commit, as         0 violations; no antenna net               PASS, 773 s; setup -0.012
                committed
eco 1g          this commit, the data   0 violations; 1 antenna net, 0 after its   PASS, 1,370 s; setup +0.016
                net of eco 1e           route (380 rule nets on kept guides)
==============  ======================  =========================================  ==========================

On rebuild 3's layout the committed split pins are on one net
(``net59930``) and the split buffer lands where it did in release 1.1
(300.38, 1204.96 um). The test setting names two loads of
``u_trellis/candidates[31]``, whose split left its input net over an
antenna ratio, so that the repair's route runs. Neither script left a
violation there, so the failure of the two outside runs was not repeated
here, and whether the change mends it is not shown. Every run hit DRT-1231
on ``u_survivor/fetch_select[1]`` (an untouched reset pin) once and routed
that net again.

Two attempts that did not stand: a stand-in with the diodes of 400 signal
nets deleted (85 nets over a ratio) crashed the detailed router in both
scripts (``checkConnectivity break``), since their wires were left ending
at nothing; and a form of the script that read the nets to split from the
base's own timing split 55 nets of S and took setup from -0.009 to -2.927
ns, and one that took the fillers out before the first route left 119
fillers of 306,379 when no antenna repair followed. Neither was kept.
