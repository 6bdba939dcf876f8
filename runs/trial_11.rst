Trial 11: tree 10c in the flow
==============================

Trial 11 took trial 10's placement through the tree step and global route
with tree 10c (the clock trees record) and the routing hook that keeps the
clock nets that drive no register on met3 and met4 and the trunk on its
rule. The flow was that of commit f1ffda2 (branch ``trial11``), eight
threads, the build folder of trial 10 copied.

==========================  ============  ============
figure                      cts 11        grt 11
==========================  ============  ============
gcells over capacity        --            0
setup WNS, slow (ns)        +0.009        -0.005
setup TNS, slow (ns)        0             -0.005
hold WNS, slow (ns)         +0.426        +0.132
setup WNS, fast (ns)        +4.225        +4.041
hold WNS, fast (ns)         +0.058        -0.057 (TNS -0.070)
antenna nets after repair   --            9
insertion, slow (ns)        3.382         3.978
skew, slow (ns)             0.289         0.943
tree slew, slow (ns)        0.491         0.853
stage time                  --            34 min
==========================  ============  ============

The clock figures are flow/check_clock_tree.py's, with placement estimates
after the tree step and global-route parasitics after global route.

The latest sink at global route is ``u_history/snapshot[39]``. Its path
passes the third-level hub ``clock_trunk_0_3_2``, which stands below the
lower macro row and drives 0.623 pF, with 0.837 ns of slew at its far
end, and then four ``clkbuf_2`` of balancing (1.15 ns in all). The hub's
net reaches taps in the channel between the macro rows; the estimate
draws it straight across the lower row, and the global route takes it
round through a gap between two columns. Its far end,
``clock_balance64729/A``, has the worst slew of the tree (0.853 ns against
the 0.5 ns limit). The antenna repair also hung diodes on clock nets.

Detailed routing of trial 11 was started and stopped with its session in
the second iteration, so trial 11 has no routed figures.

What changed for trial 12: below the first level, the trunk splits the
channel's taps from the others, and a hub that feeds channel taps from
outside the channel stands in the channel at the mouth of the nearest gap
(the specification, section Clock trees). Hold from the scan inputs is now
repaired by the flow, since its SDC keeps those hold checks, and the
detailed route repairs antennas after its first pass.
