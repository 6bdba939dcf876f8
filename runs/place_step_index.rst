Placement at the slow corner: the step index
============================================

The first placement of the whole block (RTL as committed in 57c6ac1, with the
flow that was committed later in d81ca84) met placement density and legality
but missed the clock:

::

    Placement: slow corner WNS -0.845 ns, TNS -79.520 ns
    Startpoint: u_trellis/step_k5$_DFFE_PN0P_
    Endpoint: u_trellis/u_acs/metrics[62]$_DFF_PN0_
       2.949 ^ u_trellis/u_acs/place81801/X (sky130_fd_sc_hd__buf_4)
      12.597   data arrival time

All 230 failing endpoints started at one register, the index of the step
(k = 4 or 5), which selects the candidates and source symbols of all 16
states in cycle c3, about 720 select inputs. Placement repair built five
levels of buffers on it, and the compare tree behind the select then had no
room: 2.95 ns were gone before the first compare.

Fix: each state of the compare array (new module ``cpmd_acs_state``) loads
its own copy of the step index in the cycle before c0, so that each copy
drives the 45 selects of one state. Hierarchy is kept in synthesis, so the
copies are not merged. The bench passed unchanged (16 of 16 items).

=========================  ==================  ==================
figure                     before (57c6ac1)    after (21a88a7)
=========================  ==================  ==================
setup WNS, slow corner     -0.845 ns           -0.034 ns
setup TNS, slow corner     -79.520 ns          -0.065 ns
failing endpoints          230                 2
placed utilization         54%                 53%
=========================  ==================  ==================

The remaining two endpoints are correlator fine-rotation registers fed by the
de-tilted sample, which the sample input in the southwest broadcasts to all
four correlators. Their 34 ps are left to repair after the clock tree.

Settings that were tried on the way, by the same flow:

- Synthesis without ABC (``-noabc``) gave 126,700 cells, over the size
  ceiling, for no slack; the stock adder map gave 86,600 cells and missed the
  clock by 9.7 ns before placement, because its adders are ripple chains. The
  flow keeps ABC with no adder map (102,500 to 105,800 cells).
- A placement density of 0.40 spread the compare array and its buffer chains
  and gave WNS -17.7 ns; 0.55 is kept.
- Design repair stalled for over an hour on the 7,278-pin ``scan_en`` net;
  ``scan_en`` and the core reset are now buffered into trees by location
  before placement (flow/fanout_tree.tcl).

Not checked at this stage: hold (ideal clocks), routing congestion (the
placer's estimate never reached its target, best top-0.5% congestion 1.32),
and the clock tree.
