Repair at global route (grt repair 10)
======================================

Up to trial 8 the global-route stage repaired nothing. With
``SKIP_INCREMENTAL_REPAIR = 1`` the nets that global routing detoured
reached the detailed router as the clock-tree step had sized them, and
antenna repair was off at every stage. Trial 8 thus ended with setup WNS
-3.854 ns at the slow corner, 9,043 slew and 66 capacitance misses and 801
nets over the antenna ratio at sign-off. This record covers the repair that
flow/route.tcl now runs before detailed routing, on global-route
parasitics, and the antenna repair with diodes that follows it.

Stage as it runs now
--------------------

The stage keeps the stock incremental repair (``SKIP_INCREMENTAL_REPAIR =
0``). After the first route and a parasitics estimate it runs
``repair_design``, legalizes, reroutes the changed nets, runs
``repair_timing`` for setup and hold with ``HOLD_SLACK_MARGIN`` (setup
binds at the slow corner, hold is repaired at both), and legalizes and
reroutes again. The resizer reroutes each net that it changes by itself,
and the stock step opens its incremental window only around the
legalization.

The hook in ``POST_GLOBAL_ROUTE_TCL`` then runs ``repair_antennas
-iterations 5 -ratio_margin 30`` where the first route's congestion report
lists at most 10 gcells, routes the nets of the last round's
diodes, checks placement and antennas, writes the guides and writes
5_1_grt_summary.rpt. The summary gives the overflow of every route of the
stage, the antenna nets before and after repair, WNS and TNS at both
corners, the slew and capacitance misses, and for each corner the worst
setup and the worst hold path (slack, start, end and the largest slew on
it).

Clock trunk nets keep the tree builder's rules (double spacing, 58 nets)
unless ``CPMD_GRT_CLOCK_NDR = 0``. The router's loop on these rules was seen
only with overflow, and in the routes below, whose layer tables showed
none, it neither
looped nor stopped with GRT-0183. Lines that you add for clock routing
layers or rules go after that step in the first branch of flow/route.tcl,
so that they are not dropped.

Runs
----

All runs used ``NUM_CORES = 4`` and ``make do-grt`` on a copied clock-tree
database:

- grt 8p, trial 8's clock-tree database with the reserves lowered to met1
  0.3, met2 0.2, met3 0 and met4 0, a stand-in for a route without
  overflow. With trial 8's reserves (0.4, 0.3, 0.05, 0.05) 19 gcells stay
  over and the antenna repair would be skipped.
- grt 10a and grt 10b, trial 10's clock-tree database (south band placed
  by units) with the reserves of trial 8. 10b repeats 10a with every
  route's overflow counted on its own (see below). Its gate then read the
  first route's report as 2 gcells over and skipped the diodes, so 10b
  shows the stage without antenna repair.

Figures of each step of grt 10a, from its log:

::

    Took 540 seconds: pin_access
    Took 146 seconds: global_route ... (0 / 0 / 0 overflow after 19 extra iterations)
    [INFO RSZ-0034] Found 2600 slew violations.
    [INFO RSZ-0036] Found 4 capacitance violations.
    [INFO RSZ-0038] Inserted 406 buffers in 2369 nets.
    Took 1640 seconds: repair_design -verbose
    [INFO RSZ-0094] Found 98 endpoints with setup violations.
        final | ... |    0.025 | ... |      0 | u_input/fine_im\[10\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Took 96 seconds: repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -verbose
    [INFO ANT-0002] Found 695 net violations.
    [INFO GRT-0015] Inserted 2011 diodes.   (then 445, 163, 104 and 94)
    Global route: antenna repair took 168 s, 2817 diodes in all
    Global route: 5 nets break an antenna rule after repair
    Global route: slow corner setup WNS -0.056 ns, TNS -0.062 ns
    Global route: fast corner hold WNS 0.024 ns, TNS 0.000 ns

The whole stage took 46 minutes, of which ``repair_design`` took 27. It
goes through every net and reroutes those that it changes; the stand-in
took 24 minutes for 2,417 slew misses. Setup repair took 1.5 minutes on
trial 10 and 9 on the stand-in (414 endpoints, WNS -1.236 ns after
``repair_design``, -0.028 ns after it).

Before and after
----------------

"Before" is trial 10's global route without timing repair, as the stage
ran it with the earlier hook (trunk rules removed, two rounds of diodes),
and trial 8's grt 8a for reference. "After" is grt 10a. Slack comes from
global-route parasitics. Slew and capacitance misses are pins over the
SDC's 0.5 ns and the Liberty limits at the slow corner, counted by a
separate session on each database (``report_check_types -violators``).

==========================  ==================  ===================  ===================
figure                      grt 8a, trial 8     trial 10, before     grt 10a, after
==========================  ==================  ===================  ===================
overflow, first route       19 gcells           0 gcells             0 gcells
setup WNS, slow             -2.927 ns           -0.887 ns            -0.056 ns
setup TNS, slow             -387.834 ns         -36.177 ns           -0.062 ns
hold WNS, slow              +0.201 ns           +0.253 ns            +0.133 ns
hold WNS, fast              +0.003 ns           +0.056 ns            +0.024 ns
slew misses, slow           10,613 pins         9,948 pins,          1,686 pins,
                                                1,430 on clocks      1,173 on clocks
capacitance misses, slow    65 pins             11 pins              2 pins
antenna nets                918, no repair      23 after two rounds  695 before diodes,
                                                                     5 after five rounds
stage run time              30 min, 8 threads   10.5 min, 8 threads  46 min, 4 threads
==========================  ==================  ===================  ===================

grt 10b's timing repair matched 10a's step for step. Without the diodes
it ended at setup WNS +0.011 ns (TNS 0), hold +0.214 ns slow and +0.056 ns
fast, and 1,455 slew misses. The diodes, jumpers and reroutes of the
antenna repair thus cost 0.067 ns of setup, 0.032 ns of fast hold and 231
slew misses.

The worst setup path after repair runs inside one ACS state, from
``g_destination[9].u_state/k5`` to ``tentative[1]`` (88 pins, largest slew
0.434 ns), as in trial 8 but no longer over a detour. The worst hold path
at both corners is the port ``smp_q[8]`` into ``u_input/sample_q[8]``.

Of the 1,686 slew misses, 1,173 are on clock nets (the tree's leaves and
gates, and the 55 pins of ``pclk``, which has no tree), which
``repair_design`` does not treat. The other 513 are data pins with slews up
to 0.98 ns, 111 of them diode pins. They lie on nets that the later steps changed
after ``repair_design``: one is a buf_8 driving 0.33 pF over 480 um to a
nand2 and its diode, another a sdfxtp_1 driving 65 fF. A second
``repair_design`` after the diodes, or slew margin in the first, would
treat them; neither was run.

SRAM input pins
---------------

flow/make_macros.py adds ``ANTENNAGATEAREA 0.06`` to every input pin of
the run-time LEF copy, and ``ADDITIONAL_LEFS`` reads that copy. The
databases of trial 8 and trial 10 carry the area on all 57 input pins of
``sky130_sram_1kbyte_1rw1r_32x256_8`` (read from the database's masters),
and the sign-off configuration names the same copy under its macro entry.
``check_antennas`` sees these pins: 51 SRAM pins are among the 695 nets
before repair in grt 10a. The five nets left after it reach 17 pins, two of
them SRAM pins (``u_ring_ram_1``, ``addr1[0]`` and ``addr1[3]``), four
trunk buffer inputs, four balance buffer inputs and seven logic pins.

Messages met and the forms that worked
--------------------------------------

- EST-0005 (``Run global_route before estimating parasitics for global
  routing``) stopped grt 8p after the antenna repair, so it wrote no
  database. ``repair_antennas`` routes a round's diodes at the start of the
  next round, and after the fifth round 66 diodes had no route. The hook
  now follows the repair with ``global_route -start_incremental`` and
  ``-end_incremental``, and with a full route if the estimate still fails
  (FLW-948). In grt 10a the incremental route sufficed.
- GRT-0029 (``Pin wire111928/X does not have geometries below the max
  routing layer``) stopped ``repair_design`` in a separate session on
  trial 8's global-routed database, with the repair inside an incremental
  window and without it alike, after 55,000 nets. ``repair_timing`` then
  stopped with EST-0104 (``inconsistent parasitics state``). A session
  that reads a global-routed database lacks the router's pin access, so
  repair on global-route parasitics belongs in the global-route stage
  itself. The routed ECO met RSZ-0074 and GRT-0703 in the same kind of
  session.
- GRT-0115 (``Global routing finished with congestion``) followed each
  incremental route of the stock repair. Each incremental route writes its
  congestion to the first route's report, not to the file that the stock
  step names. The hook now gives each route a fresh report and keeps it
  under the stock name (congestion_post_repair_design.rpt and so on), so
  that the summary counts each route. In grt 10b the reports listed 2, 2,
  1 and 1 gcells, each one track over in the ACS, while the first route's
  layer table (GRT-0096) showed no overflow on any layer. The report thus
  lists gcells that the layer assignment clears. grt 10a's summary had
  read one file for every route. The antenna repair now runs where the
  first route's report lists at most ``CPMD_GRT_ANTENNA_GCELLS`` (10)
  gcells, and each incremental route gets
  ``CPMD_GRT_INCREMENTAL_ITERATIONS`` (10) overflow iterations.
- GRT-0243 (``Unable to repair antennas on net with diodes``) was
  reported in the first three rounds. The five nets left are for the
  detailed router's own antenna repair.

What was not checked
--------------------

The last change to flow/route.tcl, the gate at 10 listed gcells, has not
run end to end. grt 10a ran the antenna repair with the same 2 listed
gcells, and grt 10b ran the rest of the hook as it stands.

No detailed route has been run on a repaired database, so router
violations and antennas after detailed routing are unknown. The rule
margin of 30% is meant to leave room for them. The slew misses on data
pins after the later steps are open (see above). The repair inside an
incremental window in the global-route stage itself, the project's own
step in place of the stock one, was not run, since the stock step worked.
The fast corner's hold slack of +0.024 ns in grt 10a lies under the margin
of 0.05 ns that the repair reached (+0.056 ns) before the diodes went on.
