Runs
====

One row for each run of the flow that decided something. Figures are at the
slow corner (ss, 1.60 V, 100 C) with 5% derates and 0.38 ns uncertainty;
hold (the fast corner) is given from the clock tree on, overflow from global
routing. The global-route figures come from a separate session on that
run's routes, without repair.

=====================  ========  ============  =========  =========  ======  ========  =====  ==============  ====================
run                    commit    stage         WNS (ns)   TNS (ns)   hold    overflow  DRC    area (um2)      record
=====================  ========  ============  =========  =========  ======  ========  =====  ==============  ====================
synth, 32 lanes        21a88a7   synthesis     --         --         --      --        --     2,173,708       synth_lanes.rst
synth, 64 lanes        21a88a7   synthesis     --         --         --      --        --     2,392,648       synth_lanes.rst
synth, packed arrays   1bfbe8d   synthesis     --         --         --      --        --     2,171,348       place_cts_grt_4.rst
place 1                57c6ac1   placement     -0.845     -79.520    --      --        --     2,572,472       place_step_index.rst
place 2                21a88a7   placement     -0.034     -0.065     --      --        --     2,581,339       place_step_index.rst
cts 1                  21a88a7   clock tree    -0.273     -5.449     +0.032  --        --     --              cts_grt_1.rst
grt 1                  21a88a7   global route  -4.22      --         -0.253  13,366    --     --              cts_grt_1.rst
place 3                see rec.  placement     -1.566     -10.234    --      --        --     --              place_cts_grt_4.rst
cts 3                  see rec.  clock tree    -0.125     -1.236     +0.033  --        --     --              place_cts_grt_4.rst
grt 3                  see rec.  global route  --         --         --      11,258    --     --              place_cts_grt_4.rst
place 4                4c39330   placement     -1.742     -134.384   --      --        --     2,713,258       place_cts_grt_4.rst
cts 4                  4c39330   clock tree    -1.136     -77.017    +0.016  --        --     2,724,909       place_cts_grt_4.rst
grt 4                  4c39330   global route  --         --         --      3,882     --     --              place_cts_grt_4.rst
place 5                58b820e   placement     -1.823     -106.824   --      --        --     --              place_cts_grt_4.rst
cts 5                  58b820e   clock tree    -1.210     -64.636    +0.023  --        --     --              place_cts_grt_4.rst
grt 5                  58b820e   global route  --         --         --      1,596     --     --              place_cts_grt_4.rst
place 6                cecbb38   placement     -1.041     -18.742    --      --        --     2,825,142       place_route_6.rst
cts 6                  cecbb38   clock tree    -0.168     -1.445     +0.037  --        --     2,839,145       place_route_6.rst
grt 6                  cecbb38   global route  --         --         --      498       --     --              place_route_6.rst
grt 6b                 74c5e4c   global route  --         --         --      29        --     --              place_route_6.rst
grt 6d                 74634d0   global route  --         --         --      43        --     --              place_route_6.rst
route 6 (unfinished)   d66ba3e   detail route  --         --         --      --        2,770  --              place_route_6.rst
grt 7a (stopped)       bf8969a   global route  --         --         --      6,025     --     --              route_6e.rst
grt 7b (stopped)       bf8969a   global route  --         --         --      3,483     --     --              route_6e.rst
route 6e (unfinished)  fe9d01d   detail route  --         --         --      --        152    --              route_6e.rst
place 8                3ca02d3   placement     --         --         --      --        --     2,250,134       trial_8.rst
cts 8                  3ca02d3   clock tree    -0.270     -3.894     +0.042  --        --     --              trial_8.rst
grt 8a                 3ca02d3   global route  -2.927     -387.834   +0.003  19        --     --              trial_8.rst
grt 8b (stopped)       3ca02d3   global route  --         --         --      727       --     --              trial_8.rst
grt 8c                 3ca02d3   global route  -2.927     -387.834   +0.003  19        --     --              trial_8.rst
place 9a (failed)      3ca02d3   placement     --         --         --      --        --     --              trial_8.rst
cts 9                  3ca02d3   clock tree    -1.907     -416.608   +0.029  --        --     --              trial_8.rst
grt 9 (stopped)        3ca02d3   global route  --         --         --      1,125     --     --              trial_8.rst
route 8a               3ca02d3   detail route  --         --         --      --        0      --              trial_8.rst
final 8                3ca02d3   sign-off      -3.854     -558.6     +0.019  --        0      871,356         trial_8.rst
place 10               953e6f8   placement     -1.672     --         --      --        --     --              trial_10.rst
cts 10                 953e6f8   clock tree    +0.039     0          +0.048  --        --     --              trial_10.rst
grt 10                 953e6f8   global route  -0.887     -36.177    +0.056  0         --     --              trial_10.rst
grt 10b                a08ba33   global route  -0.113     -0.363     +0.069  0         --     --              trial_10.rst
route 10b              a08ba33   detail route  --         --         --      --        0      --              trial_10.rst
final 10b (partial)    a08ba33   sign-off      pass       --         --      --        --     --              trial_10.rst
cts 11                 f1ffda2   clock tree    +0.009     0          +0.058  --        --     --              trial_11.rst
grt 11                 f1ffda2   global route  -0.005     -0.005     -0.057  0         --     --              trial_11.rst
place 12               8aa8db9   placement     -1.672     -50.772    --      --        --     --              trial_12.rst
cts 12a                a1adf5b   clock tree    +0.034     0          +0.050  --        --     --              trial_12.rst
cts 12b                345c909   clock tree    +0.031     0          +0.050  --        --     --              trial_12.rst
grt 12a (failed)       345c909   global route  --         --         --      0         --     --              trial_12.rst
cts 12                 8344ffe   clock tree    +0.002     0          +0.068  --        --     --              trial_12.rst
grt 12                 66f1b50   global route  -0.186     -0.560     +0.050  0         --     --              trial_12.rst
route 12               66f1b50   detail route  --         --         --      --        0      --              trial_12.rst
final 12               b806087   sign-off      -0.160     -0.160     +0.054  --        0      938,890         trial_12.rst
eco 12a (stopped)      see rec.  routed ECO    --         --         --      --        --     --              eco_12.rst
eco 12b                see rec.  routed ECO    -2.831     -232.292   -0.048  --        0      --              eco_12.rst
eco 12c                see rec.  routed ECO    -0.566     -18.163    -0.066  --        0      --              eco_12.rst
eco 12d                see rec.  routed ECO    -0.265     -2.354     +0.005  --        0      --              eco_12.rst
place 13               a893ff8   placement     -1.672     -50.772    --      --        --     --              trial_13.rst
cts 13                 a893ff8   clock tree    +0.002     0          +0.068  --        --     --              trial_13.rst
grt 13                 a893ff8   global route  -1.147     -1.730     +0.041  0         --     --              trial_13.rst
route 13               a893ff8   detail route  --         --         --      --        0      --              trial_13.rst
place 14               61f29fb   placement     -0.589     -5.030     --      --        --     2,399,516       trial_14.rst
cts 14                 61f29fb   clock tree    -0.001     -0.001     +0.055  --        --     --              trial_14.rst
grt 14 (stopped)       61f29fb   global route  --         --         --      --        --     --              trial_14.rst
grt 14g (stopped)      see rec.  global route  --         --         --      --        --     --              trial_14.rst
place 15               00fce72   placement     -0.861     -7.055     --      --        --     2,405,855       trial_15.rst
cts 15                 00fce72   clock tree    +0.076     0          +0.054  --        --     --              trial_15.rst
grt 15                 00fce72   global route  -0.050     -0.050     +0.039  4         --     --              trial_15.rst
grt 15g (failed)       see rec.  global route  --         --         --      2         --     --              trial_15.rst
route 15               00fce72   detail route  --         --         --      --        0      --              trial_15.rst
final 15               00fce72   sign-off      -0.170     -0.932     +0.063  --        0      927,160         trial_15.rst
eco 15 (stopped)       see rec.  routed ECO    --         --         --      --        1,014  --              trial_15.rst
eco 16a (stopped)      72e8b5f   routed ECO    --         --         --      --        --     --              eco_16.rst
final 16 (eco 16b)     a3737be   sign-off      -0.077     -0.425     +0.036  0         0      929,369         eco_16.rst
eco 16c, 16d (stop.)   see rec.  routed ECO    --         --         --      --        --     --              eco_16.rst
eco 16e (stopped)      9c8e65c   routed ECO    --         --         --      looped    --     --              eco_16.rst
eco 16f (stopped)      9b7d992   routed ECO    --         --         --      --        16     --              eco_16.rst
final 16g (eco 16g)    54aa595   sign-off      -0.147     -1.546     +0.037  --        0      930,178         eco_16.rst
final 17 (eco 17)      35aebe8   routed ECO    +0.117     0          -0.026  --        0      --              eco_17.rst
final 17b (eco 17b)    782bfc2   sign-off      +0.010     0          +0.015  --        0      930,337         eco_17.rst
final 18 (eco 18)      91815cd   routed ECO    +0.139     0          +0.051  --        0      --              eco_18.rst
final 18b (eco 18b)    91815cd   routed ECO    +0.138     0          +0.051  --        0      --              eco_18.rst
final 18c (eco 18c)    fcf7a7a   sign-off      +0.138     0          +0.051  --        0      930,325         eco_18.rst
clean 1, round 1       fcf7a7a   routed ECO    -0.035     -0.084     +0.031  --        0      --              clean_1.rst
clean 1, round 2       fcf7a7a   routed ECO    +0.237     0          +0.033  --        0      --              clean_1.rst
clean 1, round 3       fcf7a7a   routed ECO    +0.111     0          +0.057  --        0      --              clean_1.rst
clean 1, round 4       fcf7a7a   routed ECO    +0.112     0          +0.057  --        0      --              clean_1.rst
release 1.0 (round 5)  a92b458   sign-off      +0.112     0          +0.057  --        0      930,305         clean_1.rst
rebuild 2, grt         39a54af   global route  +0.060     0          +0.065  0         --     --              eco1.rst
rebuild 2, route       39a54af   detail route  --         --         --      --        0      --              eco1.rst
rebuild 2, round 1     39a54af   routed ECO    -0.117     -0.838     +0.007  --        0      --              eco1.rst
rebuild 2, round 2     39a54af   routed ECO    -0.026     -0.055     +0.007  --        0      --              eco1.rst
eco 1a (stand-in)      see rec.  routed ECO    --         --         --      --        303    --              eco1.rst
eco 1b (stand-in)      4fe09f8   routed ECO    --         --         --      --        869    --              eco1.rst
rebuild 2, round 3     39a54af   routed ECO    +0.066     0.000      +0.048  --        0      --              eco1.rst
rebuild 2, round 4     39a54af   routed ECO    +0.026     0.000      +0.054  --        0      --              eco1.rst
rebuild 2, round 5     39a54af   routed ECO    +0.075     0.000      +0.056  --        0      --              eco1.rst
eco 1c (stand-in)      4fe09f8   routed ECO    -0.024     -0.047     +0.007  --        0      --              eco1.rst
release 1.1            f49ea81   ECO 1         +0.0746    0          +0.056  --        0      930,733         eco1.rst
clean 2, grt           2547756   global route  +0.004     0          +0.065  0         --     --              clean_2.rst
clean 2, route         2547756   detail route  --         --         --      --        0      --              clean_2.rst
clean 2, round 1       2547756   routed ECO    failed     --         --      --        0      --              clean_2.rst
clean 2b, round 1      2547756   routed ECO    failed     --         --      --        0      --              clean_2.rst
rebuild 3, grt         aeaa2fc   global route  +0.107     0          +0.065  0         --     --              eco1.rst
rebuild 3, route       aeaa2fc   detail route  --         --         --      --        0      --              eco1.rst
eco 1d (stand-in)      aeaa2fc   ECO 1         -0.012     -0.012     +0.069  --        0      --              eco1.rst
eco 1e (stand-in)      aeaa2fc   ECO 1         +0.015     0          +0.074  --        0      --              eco1.rst
eco 1f (stand-in)      see rec.  ECO 1         -0.012     -0.012     +0.069  --        0      --              eco1.rst
eco 1g (stand-in)      see rec.  ECO 1         +0.016     0          +0.074  --        0      --              eco1.rst
=====================  ========  ============  =========  =========  ======  ========  =====  ==============  ====================

Route 6 was stopped with its session: its DRC figure is the router's count
after its tenth iteration of 24. Grt 7a and 7b were stopped after 25 extra
iterations, with the overflow of that iteration. Route 6e's figure is the
router's count after its 23rd iteration. Areas count standard cells
and the eight macros (1,525,700 um2), except final 8's, which is the
sign-off's cell_area_um2 figure. Place 8's area is that of global placement
(taps, no repair buffers). Grt 8b's overflow is that of its 35th extra
iteration, grt 9's of its 15th. Final 8's figures are sign-off's at the
slow corner in the func mode (TNS is the sum over the failing endpoints),
hold at the fast corner; its DRC is sign-off's drc and routing groups. The
placed figures include taps and repair buffers. Final 10b's sign-off run
ended with its machine: its setup figure is the ``func`` slow-corner group,
which passed. Trial 10b's router figure is from commit a08ba33's settings
run from a work tree of 953e6f8 with ``SKIP_INCREMENTAL_REPAIR = 0``.
The eco rows are routed repair rounds on final 12's database, with the
figures of the round's own extraction (the kit's maximum rules at the slow
corner, minimum at the fast one), which read final 12 as sign-off does;
their forms ran from the work tree ahead of the commit that landed
flow/eco.tcl, which keeps each form's settings. Grt 15's overflow is that
of the route after the diodes (every earlier route of the stage had none);
grt 15g ran trial 15's clock-tree database with ``CPMD_GRT_REPAIR = 1`` and
stopped in repair_timing, its overflow that of the route after the gap
buffers. Final 15's figures are sign-off's (area: cell_area_um2); eco 15's
DRC figure is the router's count when the round was stopped. The eco 16
rows are rounds of flow/eco.tcl (runs/eco_16.rst): eco 16a and 16b on
trial 15's routed database, with the settings of the commit named on the
make command line; final 16's figures are sign-off's (area:
cell_area_um2), its overflow that of the round's full global route. The
later forms ran one round on final 16's database; eco 16f's DRC figure is
the router's count after its 24th iteration. Final 16g's figures are
sign-off's; it ran its round on final 16's database with the settings of
the commit named on the make command line. Final 17 ran one round on
final 16g's database (runs/eco_17.rst); its figures are the round's own
extraction, and it was not taken to sign-off. Final 17b's figures are
sign-off's (area: cell_area_um2). Final 18 ran the third round again on
final 16g's database with the trunk net on its kept guides, and final 18b
a fourth round on final 18's (runs/eco_18.rst); their figures are the
rounds' own extraction (final 18b's sign-off was stopped after 25 groups
had passed). Final 18c ran the fifth round on final 18b's database; its
figures are sign-off's (SIGNOFF PASS; area: cell_area_um2). The clean 1 rows are the
rounds of ``make signoff`` in a fresh clone (runs/clean_1.rst), with the
figures of each round's own extraction (stage inputs those of fcf7a7a);
release 1.0 is its fifth round, with the figures of ``signoff run
--release`` (SIGNOFF PASS; area: cell_area_um2) from the clone's checkout
of a92b458.
The rebuild 2 rows are a second build of release 1.0's stage inputs from
commit 39a54af in a build folder of its own; its figures are the flow's own
(global route on the repair's parasitics, round 1 on its own extraction).
Eco 1a and 1b ran eco/eco1/eco.tcl on rebuild 2's route-stage database, a
stand-in for release 1.0's final one, and were stopped with the violations
given (1a with the clock trunk nets routed again, 1b with them kept; a
later run of 1b at 8 threads ended its detailed route with the same 869).
Eco 1c ran it on rebuild 2's second-round database, with that round's own
figures. Release 1.1 is ECO 1 on rebuild 2's final database; its figures
are sign-off's (SIGNOFF PASS; area: cell_area_um2).
Clean 2 is ``make signoff`` in a fresh clone of 2547756 with an empty build
folder, begun at 15:58 UTC on 28 December 2026, which builds the base and
then ECO 1 and judges release 1.1 in one run (runs/clean_2.rst); its global
route figures are the flow's own, as rebuild 2's. Its first round and the
round again (clean 2b) stopped on the same global router error after a
detailed route with 0 violations.
