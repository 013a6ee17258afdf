=====================================================
Run clock-2: partition tree balanced on a trial route
=====================================================

Run clock-1 found that the tree builder balances the partition on wires
estimated from the placement, while the routed clock wires under the banks
come out slower than those in the east. Timed on the global route of run
route-2, the arrivals of the partition's flops follow the extracted ones
with a correlation of 0.93, against 0.46 for the placement estimate. The
second attempt therefore balances the tree on a trial global route in the
clock tree stage.

1 Change
========

After the tree is built, ``flow/lsf_part/clock.tcl`` routes the design
globally with the route stage's layer adjustments and times it on those
routes. It then walks the tree from the root. A branch whose earliest flop
lies more than half a step below the floor (the latest flop less 0.08 ns)
gets delay buffers at its input, as many as its latest flop allows without
passing the latest flop of the tree. The changed nets are routed again and
the round is repeated. The step is measured on the inserted buffers after
each round. The table below gives the rounds from ``reports/5_cts.balance``
(late arrivals at the slow corner, on the trial route).

=====  ========  ========  ========  ========
Round  Buffers   Earliest  Latest    Step
=====  ========  ========  ========  ========
0      0         2.322     2.551     0.150
1      108       2.321     2.492     0.150
2      128       2.336     2.492     0.159
=====  ========  ========  ========  ========

No branch qualified in the third round. One ``sg13g2_buf_4`` before a tree
cell adds about 0.15 ns late at the slow corner, so the spread on the trial
route can't come below about 0.08 ns plus half a step.

2 Result
========

The table below compares the routed partition with the build of run
route-2.

=============================  ============  ============
Figure                         route-2       clock-2
=============================  ============  ============
Spread, slow (ns)              0.244         0.252
Spread, fast (ns)              0.105         0.139
Mean flop arrival, slow (ns)   1.881         1.949
Clock tree, setup / hold (ns)  +0.496 /      +0.617 /
                               +0.100        +0.099
Global route, setup / hold     +0.559 /      +0.530 /
(slow / fast, ns)              +0.089        +0.038
Extracted after repair, setup  +0.508 /      +0.502 /
/ hold (ns)                    +0.097        +0.101
Cells after repair             35,262        35,771
=============================  ============  ============

The 1,989 flops behind a delay buffer moved from 1.836 ns on average to
1.971 ns, as planned. The spread still grew, because the free flops and the
column store rows without a buffer (2,325 flops) came out 0.058 ns later
than in run route-2. The trunk net
``clknet_1_0__f_clk``, which feeds both western branches from one
``sg13g2_buf_16``, was routed over 1,619 um instead of 1,406 um, a detour of
15%. That alone put 0.068 ns on the second stage of every path to the
column store. A net of that length moves whole branches whenever the
router takes another way round, so no balance done ahead of routing can
hold against it. Only the partition was run.
