Trial 8: placement without kept timing-driven repair, routed to GDS and signed off
===================================================================================

Trial 6 (runs/route_6e.rst) ended detailed routing with 152 violations in
the ACS after 23 iterations, and higher global-route reserves moved the
overflow into global routing. This trial starts from the same synthesized
netlist and floorplan (commit cecbb38) and changes one placement setting.
Every stage ran on this machine with the thread counts of flow/config.mk
(NUM_CORES 8, detailed routing 14).

Diagnosis (read from trial 6's global placement log)
----------------------------------------------------

The placer's second timing-driven pass ran repair_design on the spread-out
placement of iteration 393 (overflow 0.19, wire length 1.7 times the
final one) and kept what it did:

::

    [INFO RSZ-0034] Found 24261 slew violations.
    [INFO RSZ-0039] Resized 24004 instances.
    [INFO RSZ-0038] Inserted 10606 buffers in 19912 nets.
    (then 64,213 buffers inserted and 21,239 removed by its buffering pass)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 438554.469 um^2 (+54.55%)
    [INFO GPL-0110] Timing-driven: new target density: 0.686835
    [WARNING GPL-0999] Revert to iter:  496 overflow: 0.140 HPWL: 4912086816

A density map of the clock-tree database (100 um bins) showed the whole
south band at 60 to 74% of cells, against the target of 50%, and the ACS
box at 65%. The standard cells' area had grown from 673,700 um2 at the
start of global placement to 1,257,617 um2 after it (taps included).

Change (commit 3ca02d3)
-----------------------

``GPL_KEEP_OVERFLOW = 0``: the timing-driven passes weight nets and keep no
repair; the buffers come from repair_design on the placed cells
(3_4_place_resized).

Placement and clock tree (place 8, cts 8)
-----------------------------------------

Global placement took 1,205 s and again stopped on a divergence (revert to
iteration 485, overflow 0.158). After it, the standard cells cover 724,434
um2 (taps included; 1,257,617 in trial 6), 22% of the core's free area;
100 um bins in the south band hold 40 to 50%, and the ACS box 41% (61% in
trial 6).

After the tree and timing repair (flow/cts.tcl, placement parasitics): slow
corner setup WNS -0.270 ns, TNS -3.894 ns; slow hold +0.258 ns; fast setup
+3.626 ns; fast hold +0.042 ns. flow/check_clock_tree.py on 4_cts.odb:
insertion 4.658 ns at the slow corner (limit 3.5, FAIL), 1.834 ns at the
fast corner; skew 0.396 ns slow, 0.223 ns fast (limit 0.6, PASS).

Global route (grt 8a, 8b, 8c)
-----------------------------

Two global routes of cts 8 side by side, reserves passed on the command
line (``CPMD_GRT_ADJUSTMENT``): gcells over capacity every fifth extra
iteration:

=========  ==================  ======================
iteration  grt 8a              grt 8b
           met1 0.4, met2 0.3  met1 0.45, met2 0.35,
           met3/met4 0.05      met3/met4 0.1
=========  ==================  ======================
5          2,215               4,649
10         594                 1,489
15         240                 1,326
20         197                 1,362
25         171                 2,555
30         237                 1,802
35         89                  727 (stopped)
40         109
45         46
50         25
end        19 gcells
=========  ==================  ======================

Grt 8a's final report: total overflow 67 (met1 7, met2 2, met3 35, met4 23)
in 19 gcells, each one track over; 7,304,346 um of wire. Antenna repair
was skipped for the overflow (FLW-0940). Its congestion map is
runs/images/grt_8a_congestion.png: the congestion sits in one area over
the ACS and the lane cells that feed it (about x 1,600 to 2,400 um, y 140
to 800 um). The global-route target (no overflow) is missed by these 19
gcells.

Timing with global-route parasitics: slow corner setup WNS -2.927 ns, TNS
-387.834 ns (cts 8: -0.270 ns); hold +0.201 ns slow, +0.003 ns fast. The
worst path runs inside one ACS state (``g_destination[8]``, index register
``k5`` to ``tentative[0]``): net ``_0261_`` has its driver (nand2_4) at x
1,821.6 um and its three loads at x 2,175 um, and its global route took
guides totalling about 5,120 um; at 0.675 pF its slew is 2.977 ns. The
router detours such nets round the congested area, and this is the cause
of the setup and slew misses below. Trial 6's grt 6d read -2.722 ns in the
same way.

Grt 8c repeated grt 8a with ``-critical_nets_percentage 10`` added to
``GLOBAL_ROUTE_ARGS``: its overflow, wire and slacks were the same as grt
8a's to the last digit, so the option changes nothing here.

Two placements that spread the ACS (place 9a, place 9; stopped)
---------------------------------------------------------------

Place 9a put a partial placement blockage at 30% over x 1,600 to 2,400 um,
y 140 to 800 um during global placement (a hook that called
``odb::dbBlockage_create`` and ``setMaxDensity 30``, removed again after
it). The placer counted the blockage's dummy cells into the channel
region, whose utilization then read -40.624%, warned that the target
density was too low (GPL-0302) and stopped:

::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Place 9 set ``PLACE_DENSITY`` to 0.35 instead (on top of 3ca02d3): cells
spread evenly at about 30% over the south band and the east strip, the ACS
box at 30%. After the tree the slow-corner setup WNS was -1.907 ns (TNS
-416.608 ns): the lane-select broadcast (``u_trellis/step_phase``) became a
chain of 14 buffers across the spread lanes. Its global route overflowed
more than grt 8a's (2,811, 1,216 and 1,125 gcells at the 5th, 10th and
15th extra iteration, over and between the lower SRAM row), so it was
stopped and trial 8 went on.

Detailed route (route 8a)
-------------------------

Detailed routing of grt 8a on 14 threads, from 06:39: router's count after
each iteration:

::

    iteration 0   90,305   8.4 min     iteration 6   1,987
    iteration 1   58,617   9.0         iteration 7   1,352   2.1 min
    iteration 2   54,541               iteration 8     944   2.8
    iteration 3   18,585               iteration 9     619   2.6
    iteration 4    6,638               iteration 10    200   2.8
    iteration 5    3,391               ...
                                       iteration 16      0

The route ended with no violation after 17 iterations, in about 65
minutes (trial 6: 152 left after 23 iterations and over four hours).

Final stage and GDS (final 8)
-----------------------------

The final stage (flow/eco.tcl with ``CPMD_ECO_ROUNDS = 0``: extraction and
reports, no repair) and the GDS took five minutes. Extracted, as the
stage reads them: slow corner setup WNS -2.941 ns, TNS -375.694 ns; slow
hold +0.214 ns; fast setup +3.449 ns; fast hold -0.032 ns (TNS -0.124
ns); 801 nets break an antenna rule. The routed picture is
doc/images/cpmd_routed.png.

Sign-off run (signoff 8)
------------------------

``signoff run signoff/cpmd.toml -j 6 --record`` on the GDS and database of
final 8, started 07:50 and ended 08:16 (26 minutes; drc the longest at
1,567 s into the run). Verdict: ``SIGNOFF FAIL cpmd (not signed off): 25
passed; failed: antenna, slack, clocks, electrical``. Excerpts:

::

    slack | setup/func/ss_100C_1v60 | fail | -3.8539 ns (at least 0), u_trellis/decision_valid$_DFF_PN0_/Q to clock_gate_copy_124/GATE; 608 of 16058 endpoints miss, by 558.6 ns in all
    slack | setup/func/tt_025C_1v80 | pass | 2.1355 ns
    slack | setup/func/ff_n40C_1v95 | pass | 3.6244 ns
    slack | hold/func/ss_100C_1v60 | pass | 0.21559 ns
    slack | hold/func/tt_025C_1v80 | pass | 0.033086 ns
    slack | hold/func/ff_n40C_1v95 | pass | 0.019447 ns
    slack | setup/shift/ss_100C_1v60 | pass | 13.472 ns
    slack | hold/shift/ss_100C_1v60 | fail | -0.11382 ns, scan_in[6] to u_correlator_0/fine_re[52]$_DFF_P_/SCD
    slack | hold/shift/tt_025C_1v80 | fail | -0.099669 ns
    slack | hold/shift/ff_n40C_1v95 | fail | -0.057989 ns
    ir | drop/VDD | pass | 0.028944 % (at most 3), 0.521 mV
    ir | drop/VSS | pass | 0.025889 % (at most 3), 0.466 mV
    drc | deck | pass | ran 236 KLayout rules
    lvs | top/cpmd | pass | compared 468895 instances, 114475 nets and 140 ports
    routing | rules | pass | 0 violations
    clocks | slew/func/tt_025C_1v80 | fail | 1406.4 ps (at most 150), u_apb/apb_prdata[2]$_DFFE_PN0P_/CLK; 5471 of 7354 pins over
    clocks | tree/func | fail | pclk: drives 56 registers with no tree between
    electrical | slew/func/ss_100C_1v60 | fail | 9043 pins over; worst clock_gate_copy_139/GATE 10.89 ns (at most 0.5)
    electrical | capacitance/func/ss_100C_1v60 | fail | 66 pins over; worst u_history/_1261_/X 1190 fF (at most 194.1)
    electrical | port_buffers | fail | 1 ports meet logic with no buffer or pad between: pclk
    antenna | nets | fail | 801 nets break an antenna rule
    size | cells | pass | 1.0113e+05 cells (at most 1.11e+05), buffers and ties aside

Figures: die 4.9184e+06 um2, core 4.8251e+06 um2, cells 871,356 um2, wire
5,484,200 um, power 114.86 mW (typical corner, workload). The same run
with signoff/pending in place was repeated to read its verdict (signoff
8b, below).

Own checks on final 8: flow/scan_shift_sim.py shifted a pattern through
all eight chains of the final netlist (919 to 920 flops, PASS, 225 s);
flow/check_clock_tree.py with the extracted SPEF: insertion 4.695 ns slow
(FAIL), 1.835 ns fast; skew 0.751 ns slow (FAIL), 0.342 ns fast.

Routed ECO attempts
-------------------

Each attempt ran the final stage again on route 8a in a build folder of
its own, with ``CPMD_ECO_ROUNDS = 1``:

1. flow/eco.tcl as committed (repair_timing -setup -hold after
   ``global_route -start_incremental``): stopped with RSZ-0074 (``Failed to
   build tree from global routes for pin 'u_trellis/load_slew104697/X' ...
   found route to 1 pins, expected 11``).
2. Placement estimates for changed nets (``estimate_parasitics -placement``
   then the extracted SPEF again), repair_design first, then setup without
   buffering or cloning: repair_design repaired 1,767 nets (1,530 resized,
   175 buffers; WNS -1.473 ns after it), setup repair stopped with GRT-0703
   (``No segment was found in the routing that connects to the pin
   position``) and the script went on; 20 hold buffers; the detailed route
   of the 5,173 changed nets stopped with ``DRT-1231 Pin
   u_survivor/read_address\[4\]$_DFFE_PN0P_/RESET_B does not have access
   point``, on a net that the round had not touched.
3. Setup by sizing alone before the incremental window (-skip_buffering,
   -skip_gate_cloning, -skip_pin_swap, -skip_buffer_removal): repair_timing
   crashed (signal 11 in ``rsz::Resizer::repairSetup``).
4. Attempt 2 with the nets of every cell within two sites of a changed one
   routed again too (13,278 more nets, 18,451 in all), and a retry that
   drops the wires of a pin that the router names in DRT-1231.

Signoff 8b, the same run with signoff/pending in place (09:05 to 09:38,
``-j 6 --record``, figures equal to signoff 8's):

::

    SIGNOFF OPEN cpmd (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

   Attempt 4 got through pin access without DRT-1231. Its detailed route
   (8 threads, the final stage's count) fell from 80,142 violations after
   its first iteration to 29,432, 24,927, 12,406, 6,578, 4,255, 3,044,
   2,548, 2,361, 2,158 and 1,767 after the eleventh (the tenth and
   eleventh took 9 and 17 minutes); it was stopped at 10:13 to land the
   session, so it has no database and no sign-off figures. Its
   repair_design had repaired 1,767 nets before the route (WNS -1.473 ns
   with placement estimates on the changed nets).
