Eco 18: the third round again, on kept clock guides
===================================================

Final 17b (runs/eco_17.rst) read SIGNOFF OPEN on slew alone: the trunk net
``clock_trunk_1_net``, whose driver the clock swap had moved by 27.2 um,
was routed again on the incremental global route's guides, 2,579 um round
the ACS's area (1,204 um on final 16g), and its loads read 0.61 to 0.65 ns
at the slow corner; one reset fan-out pin read 0.525 ns. These runs go back
to final 16g's database as the route stage's output (6_1_fill.odb) in a
copy of its build, and run the third round again with two changes to
flow/eco.tcl (commit 91815cd), whose settings the third entries of
flow/config.mk's lists hold.

Causes and changes
------------------

- Every round that routes the changed nets alone drops the wires of every
  net of a non-default rule (the 350 clock trunk and tap nets: eco 15's kept
  wide wires left violations that no iteration cleared) and routes them
  again. Final 16g's database still holds the guides that each of them was
  routed on: for ``clock_trunk_1_net`` 1,324 um of guides on met3 and met4,
  against 3,146 um that eco 17b's incremental route gave it. With
  ``CPMD_ECO_CLOCK_GUIDES = kept`` the round saves each such net's guides
  before it changes anything, puts them back after the incremental global
  route, and joins each cell that moved or changed master (here
  ``clock_trunk_1``, 27.2 um north) to them by a box over its old and new
  places, one gcell wider on each side, on met1 to met4.
- The reset net from ``eco_slew_buffer67011`` (buf_8 at 139.4, 769.8 um)
  runs 1,048 um of route to loads 450 um north and 360 um east (final 16g:
  0.649 ns at ``fanout_tree_rst_n_0_14142/A``). Eco 17b's repair_design
  judged it on its estimated tree and put a buf_16 at the driver, and the
  1,190 um route left 0.525 ns: the wire itself is too long for one stage.
  With ``CPMD_ECO_WIRE_BUFFER = sky130_fd_sc_hd__buf_8`` each net that reads
  over the limit on its extracted wires, and whose farthest load lies over
  300 um from its driver, gets a buffer halfway between the driver and its
  loads' centre before the repair.

Eco 18 (flow 91815cd, on final 16g)
-----------------------------------

Settings as eco 17b's, with the two above: ``CPMD_ECO_ROUNDS = 1``,
``CPMD_ECO_REPAIR_DESIGN = 1``, ``CPMD_ECO_REROUTE = changed``,
``CPMD_ECO_GLOBAL_ROUTE = box``, ``CPMD_ECO_SLEW_MARGIN = 5``,
``CPMD_ECO_CAP_MARGIN = 10``, ``CPMD_ECO_SETUP_MARGIN = 0.1``,
``CPMD_ECO_HOLD_MARGIN = 0.05``, ``CPMD_ECO_PORT_BUFFER =
sky130_fd_sc_hd__buf_16``, ``CPMD_ECO_SLEW_BUFFER =
sky130_fd_sc_hd__buf_8``, ``CPMD_ECO_CLOCK_WINDOW = none``,
``CPMD_ECO_THREADS = 8``, ``CPMD_ECO_DROP_NETS = none``,
``CPMD_ECO_CLOCK_SWAP = clock_trunk_1 sky130_fd_sc_hd__clkinv_16``,
``CPMD_ECO_CLOCK_GUIDES = kept``, ``CPMD_ECO_WIRE_BUFFER =
sky130_fd_sc_hd__buf_8``.

From its report (6_eco.rpt) and log:

- Before: setup -0.147 ns at the slow corner (TNS -1.546), fast hold +0.037,
  14 pins over the slew limit, as final 16g's sign-off.
- The swap, one wire buffer (net ``net66965``, farthest load 784 um from its
  driver, buffer at 192.9, 995.1 um), repair_design and the hold repair
  changed 16 cells; 38 changed nets and the 350 nets of a non-default rule
  were routed again, the latter on their kept guides (352 nets' guides
  restored, the two pins of ``clock_trunk_1`` joined).
- Detailed route: 2,599 s (eco 17b: 9,582 s), 1,016 violations after the
  first iteration, 44 after the fifth, 39 through the guides-tiles
  iterations (17 minutes, one thread) and 0 after the stubborn-tiles
  iteration; no antenna violation after it.
- On the round's own extraction: setup +0.139 ns at the slow corner
  (``u_trellis/u_acs/g_destination[0].u_state/tentative[1]``), +4.171 fast;
  hold +0.318 slow, +0.051 fast; 2 pins over the slew limit. The round took
  3,122 s.

A session on the final database with the round's slow SPEF (func,
ss_100C_1v60) read the trunk net's pins at 0.369 to 0.410 ns rising and
0.410 to 0.445 falling (eco 17b: up to 0.648), its wire 1,238 um, and the
reset loads at 0.258 to 0.264 ns. The two pins over are the input of
``u_registers/wire64703`` (buf_8) and a diode on the same net, 0.5045 ns
rising: the net ``u_registers/net64703`` (748 um from a buf_6 at 157.8,
1,205.0 um to loads 427 um south) and its driver are as on final 16g, but
the round's SPEF gives it 143.6 fF against 141.7 on final 16g's
extraction, 4.9 fF of it coupling to ``eco_wire_net67028``, the new reset
buffer's output net, which runs beside it.

Eco 18b: a fourth round on final 18 (flow 91815cd)
--------------------------------------------------

Settings as eco 18's without the swap (``CPMD_ECO_CLOCK_SWAP = none``);
the fourth entries of flow/config.mk's lists hold them. From its report and
log:

- Before (final 18 on the round's extraction): setup +0.139 ns slow, hold
  +0.051 fast, 2 pins over the slew limit.
- One wire buffer (``u_registers/net64703``, farthest load 437 um from its
  driver, buffer at 158.0, 991.4 um) and nothing else: 1 cell new, 2 nets
  and the 352 nets of a non-default rule routed again on their kept
  guides.
- Detailed route: 760 s, 615 violations after the first iteration, 7 after
  the second, 3 after the third and 0 after the first guides-tiles
  iteration; no antenna violation after it.
- On the round's own extraction: setup +0.138 ns slow, +4.171 fast; hold
  +0.318 slow, +0.051 fast; no pin over the slew or capacitance limit. The
  round took 1,185 s.
