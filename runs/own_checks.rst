Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, to show that
it fails.

=========================  ==================================================  ==============================================
check                      bad input                                           result
=========================  ==================================================  ==============================================
flow/check_floorplan.py    a copy of the placed database with                  exit 1, three failures: ``column 2 aligned``,
                           ``u_survivor/u_ring_ram_2/u_macro`` moved 40 um      ``column 2 west gap: 20.26 um, at least 60``,
                           west and mirrored to MX                             ``u_ring_ram_2 orientation: MX, target R0``
make check-cases           one line of ``short.expect.hex`` changed in a copy   ``diff`` exits 1 and names the line
tb/cpmd_tb.sv              one expected byte altered; a case file missing       BENCH FAIL; the missing file fails the run
model/check_model.py       de-tilt off, swapped index tables, a two-cycle       each check fails on its variant (85% symbol
                           traceback, no selection, c_4 = 182                  errors, 2.35e-1 and 1.28e-1, latency 6,530,
                                                                               spread 6,066, range bounds broken)
tb/run_bench.py            a parse of the last line that kept the simulator's  0 of 12 runs passed, exit 1
                           closing report
tb/run_reset_x.py          ``RESET_X_SKIP_APB_RESET`` defined, so that          exit 1, ``apb_pready=x`` and ``apb_pslverr=x``
                           ``presetn`` is never asserted                       at 6.4 ns, four unknown outputs
flow/scan_shift_sim.py     a chain file with one flop of chain 3 removed       exit 1, chain 3: 910 cells against 909
                                                                               recorded, 523 bits wrong, best fit 910
flow/check_clock_tree.py   the clock-tree database of place 6 with             exit 1, ``func session: exit 1, no figures`` and
(SPEF)                     ``--parasitics spef --spef`` naming a file that     the same for ``shift`` ("SPEF ... not found"),
                           does not exist                                      ``FAIL: clock tree, 2 failures``
flow/unique_names.tcl      the clock-tree database of place 6 (net and          FLW-0951, ``1444 nets share their name with an
(cpmd_check_net_names)     instance ``clock_gate_copy_0`` and 1,443 more)      instance, clock_gate_copy_0 the first``
flow/eco.tcl (extraction   the clock-tree database of place 6, which has no    FLW-0932, ``extraction wrote no SPEF``; the
in its own session)        routed wire                                         child session logged RCX-0107
flow/detail_route.tcl      ``CPMD_ROUTE_THREADS=many``                         FLW-0945, ``must be a whole number of threads``
flow/test_eco_state.tcl    a copy of flow/eco_state.tcl that resumes one       exit 1, ``FAIL after round 2, first round: 2,
                           round early                                         expected 3`` and one more, ``2 checks failed``
=========================  ==================================================  ==============================================

The placement database for the first row was written by a short script in a
scratch folder and is not kept. The bench's failures were shown on scratch
copies of the case files.
