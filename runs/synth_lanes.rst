First synthesis and the lane count
==================================

The whole block was synthesized at full size with both values of the sizing
parameter, on the flow's settings of flow/config.mk (hierarchy kept, ABC with
the area script, no stock adder map), RTL at commit 21a88a7. Counts are from
the synthesis statistics report (synth_stat.txt) and include buffers.

====================================  ===========  ===========  ==========
unit                                  BM_LANES 32  BM_LANES 64  plan
====================================  ===========  ===========  ==========
sample input                          3,481        3,481        \
four correlators                      33,592       33,592       9,000
branch-metric lanes                   46,916       89,160       8,300
compare array (16 states)             10,544       10,544       7,200
trellis control and best-state tree   2,208        2,129
survivor ring and traceback           4,147        4,147        3,000
history memories                      1,293        1,293
output halves and packing             2,592        2,592        3,700
registers and APB slave               836          836          /
whole block                           105,825      147,907      about 37,000
====================================  ===========  ===========  ==========

``BM_LANES = 32`` is the nearer to the planned size, and it stays. Both
values are bit-exact against the model: the sign-off bench runs the default,
and tb/run_bench.py (``make bench-lanes64``) builds the same bench on a copy
of the top whose default is 64 lanes; all twelve runs pass there (commit
after 9c0050e). The
64-lane build adds 42,000 cells for no change in throughput, and would pass
the size ceiling of the specification (1.5 times 74,000 cells).

The block is 2.9 times the planned estimate. The gap sits in the two units
with constant multipliers. Each lane turns a 24-bit correlation by a constant
angle and adds the metric in one cycle, about 1,470 cells a lane against the
260 that the plan allowed, and each correlator computes the eight fine
rotations of every sample, about 8,400 cells against 2,250. The gap is
reported here and not closed by cutting function. The standard-cell area is
about 650,000 um2 against the 410,000 um2 that the plan assumed, so the core
grows with it at the same starting utilization.
