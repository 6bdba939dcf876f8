Eco 17: a third repair round on final 16g
=========================================

Final 16g (runs/eco_16.rst) read SIGNOFF OPEN with two misses: setup at the
slow corner on 14 endpoints of one ACS state (-0.147 ns, from
``u_trellis/u_acs/g_destination[12].u_state/k5`` to its metric registers)
and 14 pins over the 0.5 ns slew limit at the slow corner, four of them the
loads of the clock trunk net ``clock_trunk_1_net``, which the repair rounds
leave alone. These runs take final 16g's database as the route stage's
output (6_1_fill.odb) in a copy of its build, so that the final stage runs
one round on it with the settings named on the make command line; the third
entries of flow/config.mk's per-round lists hold them.

Reading the misses
------------------

The worst path (final 16g's sign-off, func, ss_100C_1v60) launches at
``k5`` with 3.318 ns of clock latency and is captured at the metric
registers with 2.790 ns (after the crossing's pessimism is given back):
0.53 ns of the tree's skew works against it. The launch side runs through
``clock_trunk_1`` (sky130_fd_sc_hd__inv_16 at 916.78, 293.76 um), whose
net carries 364.7 fF to four trunk inverters up to 550 um east of it; its
rising output, the edge that reaches the registers' clock pins, leaves at
0.498 ns and reaches its loads at 0.507 to 0.516 ns. In the slow Liberty an
inv_16 rises at 0.50 ns into 365 fF and falls at 0.25; a clkinv_16 rises at
0.36 and falls at 0.39 (input slew 0.21 ns), for 38.3 fF of input
capacitance against 33.6 and a cell 3.68 um wider.

What-if on final 16g's sign-off parasitics
------------------------------------------

flow/swap_whatif.tcl read final 16g's database with sign-off's SPEF of each
corner and the mode's SDC, one corner and mode a session, before and after
putting ``clock_trunk_1`` on sky130_fd_sc_hd__clkinv_16 (the nets keep
their extracted parasitics). Its "before" figures equal sign-off's.

========  ================  ======================  ======================
mode      corner            setup WNS before/after  hold WNS before/after
========  ================  ======================  ======================
func      ss_100C_1v60      -0.147 / +0.017         +0.318 / +0.318
func      tt_025C_1v80      +3.201 / +3.124         +0.115 / +0.109
func      ff_n40C_1v95      +4.192 / +4.198         +0.037 / +0.031
shift     ss_100C_1v60      +12.689 / +12.476       +0.349 / +0.206
shift     tt_025C_1v80      +15.881 / +15.761       +0.115 / +0.109
shift     ff_n40C_1v95      +17.201 / +17.113       +0.037 / -0.008
========  ================  ======================  ======================

After the swap no pin of the trunk net is over the slew limit, and the
other ten slew misses stand as before. The one new miss is shift hold at
the fast corner, -0.008 ns at ``u_registers/core_rdata[30]`` (SCD), so the
round repairs hold with a 0.05 ns margin.

Eco 17: the swap, with box guides for every detoured net (flow 35aebe8)
-----------------------------------------------------------------------

Settings: ``CPMD_ECO_ROUNDS = 1``, ``CPMD_ECO_REPAIR_DESIGN = 1``,
``CPMD_ECO_REROUTE = changed``, ``CPMD_ECO_GLOBAL_ROUTE = box``,
``CPMD_ECO_SLEW_MARGIN = 5``, ``CPMD_ECO_CAP_MARGIN = 10``,
``CPMD_ECO_SETUP_MARGIN = 0.1``, ``CPMD_ECO_HOLD_MARGIN = 0.05``,
``CPMD_ECO_PORT_BUFFER = sky130_fd_sc_hd__buf_16``,
``CPMD_ECO_SLEW_BUFFER = sky130_fd_sc_hd__buf_8``,
``CPMD_ECO_CLOCK_WINDOW = none``, ``CPMD_ECO_DROP_NETS = none``,
``CPMD_ECO_THREADS = 8``, ``CPMD_ECO_CLOCK_SWAP = clock_trunk_1
sky130_fd_sc_hd__clkinv_16``.

- A first start stopped in repair_design with EST-0104 (inconsistent
  parasitics state) right after replace_cell; the round now estimates the
  parasitics again and reads back its extraction after a swap (35aebe8).
- The swap, repair_design and sizing left no pin over a limit and +0.119 ns
  of setup at the slow corner on the estimates, +0.051 ns of hold at the
  fast one; 17 cells changed and 39 nets lost their wires, with the 350
  nets of a non-default rule. Eleven changed nets were detoured by the
  incremental global route and got box guides, ``clock_trunk_1_net`` among
  them, since its driver had moved 27 um north in legalisation.
- The detailed route went from 1,171 violations to 70 in four iterations;
  then two "guides tiles" iterations ran on one thread for 39 and 62
  minutes (70 to 54), with every remaining violation a short or spacing
  miss between signal nets in the ACS's area (the router's report after its
  fifth iteration), and a "stubborn tiles" iteration cleared them all
  (7,368 s in all at 8 threads). One pass of diodes found no net over the
  ratio. The round took 7,766 s.

==========================================  ================  ================
figure (round's extraction)                 final 16g         final 17
==========================================  ================  ================
setup, slow corner (WNS / TNS)              -0.147 / -1.546   +0.117 / 0
hold, fast corner (WNS / TNS)               +0.037 / 0        -0.026 / -0.055
hold, slow corner                           +0.318            +0.179
pins over the slew limit (both corners)     14                7
pins over the capacitance limit             0                 0
antenna nets                                0                 0
==========================================  ================  ================

Setup at the slow corner closed. But the box guide of the trunk net lay on
met1 to met4, and the router drew ``clock_trunk_1_net`` on met1 and met2
(509 and 490 um of its 1,108 um, 103 um on met3 and 6 on met4, read from
the final DEF) where final 16g had it on met3 and met4 (612 and 549 of
1,204 um): its loads read 0.52 to 0.74 ns at the slow
corner, the cause of five of the seven slew misses (the other two are one
reset fan-out pin at 0.525 ns and one trunk inverter's load at 0.500). The
slower trunk moved the fast corner's clock arrivals, and three scan
connections, two in ``u_correlator_2`` and one in ``u_survivor``, read
-0.026 to -0.006 ns of hold (func and shift alike, fast corner, the
round's extraction read by a separate timing session with each mode's
SDC). Final 17 was not taken to sign-off. The box guides now pass by clock
nets, which keep the global router's guides on the clock layers (782bfc2).

Eco 17b: the swap, with clock nets on the global router's guides (flow 782bfc2)
-------------------------------------------------------------------------------

Settings as eco 17, on final 16g again. The swap, repair_design and sizing
read as in eco 17 (+0.119 ns of setup and +0.051 ns of fast-corner hold on
the estimates, no pin over a limit; 17 cells changed, 39 nets and the 350
nets of a non-default rule lost their wires). Nine detoured signal nets got
box guides; three clock nets, ``clock_trunk_1_net`` among them, kept the
global router's guides. The detailed route went from 1,171 violations to
66 in four iterations, then two "guides tiles" iterations on one thread
(68 and 66 minutes, 66 to 54 and 54 to 54) and a "stubborn tiles"
iteration (12 minutes at 8 threads) cleared them (9,582 s in all at 8 threads, beside the first
stages of a clean-checkout run). One pass of diodes found no net over the
ratio; the round took 10,014 s.

==========================================  ================  ================
figure (round's extraction)                 final 16g         final 17b
==========================================  ================  ================
setup, slow corner (WNS / TNS)              -0.147 / -1.546   +0.010 / 0
hold, fast corner (WNS / TNS)               +0.037 / 0        +0.015 / 0
hold, slow corner                           +0.318            +0.269
pins over the slew limit (both corners)     14                6
pins over the capacitance limit             0                 0
antenna nets                                0                 0
==========================================  ================  ================

Setup and hold are met at every corner on the round's extraction (func
and shift read at the fast corner by a separate timing session: +0.0148
ns of hold in both). Five of the six slew misses are the trunk net again:
on met3 and met4 now (1,042 and 1,375 um, 131 on met2 and 32 on met1, read
from the final DEF), but 2,579 um long against final 16g's 1,204 um, since
the incremental global route, which counts every kept wire against its
capacity, sent it round; its driver reads 0.582 ns and its four loads
0.611 to 0.648 ns. The sixth is ``fanout_tree_rst_n_0_14142/A`` at
0.525 ns. The next form would route the trunk net on a guide of its own
along final 16g's path, or keep final 16g's wire and reconnect it to the
new cell's pins.

Sign-off on final 17b
---------------------

``signoff run signoff/cpmd.toml -j 8`` on final 17b, from a work tree of
commit 782bfc2 with its predicted pending row (slew alone) and record
figures, read SIGNOFF OPEN in 2,728 s (drc 2,710 s): 29 groups pass, among
them slack (42 of 42 items) and record (the predicted figures within their
tolerance), and electrical is open on the slew row.

==========================================  ================  ================
figure (sign-off)                           final 16g         final 17b
==========================================  ================  ================
setup func, slow / typical / fast (ns)      -0.147 / +3.201   +0.010 / +3.231
                                            / +4.192          / +4.213
setup shift, slow / typical / fast (ns)     +12.689 /         +12.195 /
                                            +15.881 /         +15.600 /
                                            +17.201           +16.999
hold func, slow / typical / fast (ns)       +0.318 / +0.115   +0.269 / +0.072
                                            / +0.037          / +0.015
hold shift, slow / typical / fast (ns)      +0.349 / +0.115   +0.269 / +0.072
                                            / +0.037          / +0.015
slew pins over, slow / typical / fast       14 / 0 / 0        6 / 0 / 0
capacitance pins over                       0                 0
DRC, antennas                               0, 0              0, 0
IR drop VDD / VSS                           0.345% / 0.341%   0.35% / 0.34%
power                                       114.70 mW         114.75 mW
wire length                                 4,680,540 um      4.6819e+06 um
cell area                                   930,178 um2       930,337 um2
clock pin slew, typical                     120.25 ps         120.25 ps
==========================================  ================  ================

The worst setup path is the same ACS state's, from
``g_destination[12].u_state/k5`` to ``metric[11]`` (+0.0101 ns); the worst
hold paths are scan connections at the fast corner (+0.0148 ns). The slew
misses are the six pins of the round's own extraction: ``clock_trunk_1_2/A``
0.648 ns, ``clock_trunk_1_3/A`` 0.641, ``clock_trunk_1_1/A`` 0.615,
``clock_trunk_1_0/A`` 0.611, ``clock_trunk_1/Y`` 0.582 and
``fanout_tree_rst_n_0_14142/A`` 0.525.

Own checks on final 17b
-----------------------

- flow/check_clock_tree.py on final 17b's database with its SPEF: core_clk
  insertion 3.314 ns slow, 1.907 typical, 1.351 fast, skew 0.522, 0.269 and
  0.215 ns, pclk skew 0.008 ns slow, all within their limits; the tree-slew
  item fails at the slow corner in both modes, five pins of
  ``clock_trunk_1_net`` over 0.5 ns (worst 0.561 ns at
  ``clock_trunk_1_2/A`` with the flow's SPEF). The check's verdict is FAIL.
- flow/scan_shift_sim.py on final 17b's netlist: all eight chains shifted
  through unchanged (682 s).
- flow/power_sources.py: signoff/cpmd_power.toml holds the feed points of
  final 17b's database.
- The hand-off views were not written from final 17b.

A clean checkout of commit 35aebe8 ran ``make signoff`` from synthesis
through the route stage beside eco 17 and 17b (about 3 h 10 min to the end
of detailed routing and its diodes) and was stopped as its final stage
began; its stage results stay under its build folder for the next run.
