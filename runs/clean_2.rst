Clean-checkout build 2 (release 1.1 by make signoff)
====================================================

``make signoff`` in a fresh clone of commit 2547756, with build/ a link to
an empty folder and an empty HOME. Since that commit the target builds the
base, then ECO 1 on its final database, runs the own checks of ``make
eco1-signoff`` and ``signoff run signoff/cpmd_eco1.toml -j 8``. It began
at 15:58 UTC on 28 December 2026, beside one CI run (16:01 to 16:34).

Stages
------

The flow writes a content hash of each stage's result beside its log. Up
to detailed placement the results equal rebuild 2's, the build under
release 1.1:

=================  ==========  ======================  ======================
stage              time (s)    hash, clean 2           hash, rebuild 2
=================  ==========  ======================  ======================
2_1_floorplan      16          e128f8cf3caecea1cae1    e128f8cf3caecea1cae1
3_3_place_gp       734         a760f5a91cdb124bb4a5    a760f5a91cdb124bb4a5
3_4_place_resized  279         145d64f9e879b657b4ac    145d64f9e879b657b4ac
3_5_place_dp       89          06a9113bad16787d2762    06a9113bad16787d2762
4_1_cts            179         9fe54de2d5727ceaaf84    10db86069a8639ce64b0
5_1_grt            3,267       0e06180a88f42ef97beb    f24aa882365e5962afac
=================  ==========  ======================  ======================

The clock-tree stage's log is rebuild 2's line for line, times and paths
aside, but its database differs. In global route the first difference is in repair_timing's
progress table, a TNS of -10.0 ns against -9.9 at iteration 30, and from
iteration 60 on the lines differ. The stage then ends elsewhere:

========================  ============  ============
global route              clean 2       rebuild 2
========================  ============  ============
setup WNS, slow corner    +0.004 ns     +0.060 ns
hold WNS, fast corner     +0.065 ns     +0.065 ns
gcells over capacity      0             0
after antenna repair      2             2
diodes                    1,694         1,732
nets left over antenna    8             1
pins over the slew limit  68            70
========================  ============  ============

Clean 2's worst setup path runs from
``u_trellis/u_acs/g_destination[6].u_state/k5`` to ``tentative[0]`` of
the same state (88 pins), the same path shape as rebuild 2's at
``g_destination[0]``. The divergence comes before detailed routing, so a
build of the same commit at the same thread counts reaches another layout
from the clock-tree stage on; the route stage's own changes add to it.

Route stage
-----------

The route stage took 4,487 s (rebuild 2: 3,698 s). Detailed routing on 12
threads took 2,466 s and ended with 0 violations (rebuild 2: 2,431 s, 0).
70 nets broke an antenna rule before repair (rebuild 2: 73), and three
antenna rounds of 1,094, 465 and 434 s left 3, 1 and 1 (rebuild 2: two
rounds, 4 and then 0). The net left over goes to the final stage, whose
rounds repair antennas again.

Final stage, first round
------------------------

The stage's extraction of the routed database read setup -0.171 ns (TNS
-1.492 ns) and hold +0.064 ns, with 266 slew pins and one antenna net. The
first round took 27 balancing buffers out of the clock tree, repaired slew
and timing on estimated parasitics (setup +0.164 ns, hold +0.016 ns, 24
slew pins), dropped every wire and routed the whole block again: detailed
route 2,577 s, 0 violations. Its first antenna pass found 291 nets over the
ratio, and ``repair_antennas`` inserted 473 diodes and then stopped the
tool while it routed the 291 nets again::

    [INFO GRT-0015] Inserted 473 diodes.
    [INFO GRT-0009] rerouting 291 nets.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_1_1_2_net
    [ERROR GRT-0183] Net u_survivor/net61087: heap underflow during 3D maze routing.
    Error: final_report.tcl, 5 GRT-0183

GRT-0183 is an internal error of the global router. Release 1.0's and
rebuild 2's first rounds ran the same pass on their own layouts without it.
The stage failed after 56 minutes, so ``make -k`` made none of the ECO's
targets, and the sign-off run that followed read::

    SIGNOFF FAIL cpmd_eco1 (not signed off): 5 passed; failed: gatesim, equiv, rtl, ...

(every group that reads the layout failed on the missing database;
design, size, bench, coverage and mutants passed). ``make signoff`` exited
with status 2 at 19:37 UTC after 219 minutes. Clean 2 therefore does not
sign off release 1.1.

Status
------

``make signoff`` was started again in the same clone at 19:41 UTC, to see
whether the failure repeats. The final stage removed its unfinished log and
began the first round again from the route stage's database. The round
repeated every figure of the first attempt (191 cells changed, 560 nets,
guides of 174,770 um, 0 violations after a detailed route of 2,160 s, 291
antenna nets, 473 diodes) and stopped with the same error on the same net,
``u_survivor/net61087``, at 20:33 UTC. The failure is therefore fixed by
the route stage's database, not by chance in the round.

In the round's checkpoint database, saved before the antenna pass,
``u_survivor/net61087`` is a plain signal net with no non-default rule,
from a ``buf_12`` repeater (``u_survivor/wire61088``) to a ``buf_8``
(``u_survivor/wire61087``). The warning just before the error takes the
non-default rule off the clock trunk net ``clock_trunk_1_1_2_net`` for the
reroute. The cause inside the router was not found.

The miss stands in signoff/pending as row ``make-signoff``, and release 1.1
is not signed off. The frozen flow has no way round the error. A
way round needs a change to flow/eco.tcl, for example another form of the
antenna pass in the rounds, and then a new build of the base, since that
script makes the base's final database.
