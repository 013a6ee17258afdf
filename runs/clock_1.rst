==========================================================
Run clock-1: where the spread of flop arrivals comes from
==========================================================

The plan holds the spread of flop arrivals within a level under 150 ps. On
the build of run route-2 the ``clock-tree`` check reads 0.244 ns among the
partition's flops and 0.237 ns among the top's, at the slow corner, while
the tree builder reported 118.6 ps for the partition. This record gives the
diagnosis on that build and the first attempt, a spacing rule on the clock
nets. Arrivals are the midpoints of early and late with the 5% derate, so
the derate itself moves no midpoint.

1 Diagnosis
===========

The tree builder's figure is measured on wires estimated from the
placement. Timed the same way, the partition's clock tree database gives a
spread of 0.112 ns, which agrees with it. Global routing and extraction
widen it. The table below gives the spread of the partition's 6,142 flops
in each stage of run route-2.

==========================  ==========  ==========  ==========
Parasitics                  Earliest    Latest      Spread
==========================  ==========  ==========  ==========
Placement estimate (tree)   1.819       1.930       0.112
Global route estimate       1.867       2.147       0.279
Extracted, final            1.779       2.022       0.244
==========================  ==========  ==========  ==========

::

   [INFO CTS-0901]  Latency 1511.6 - 1630.2 ps, skew 118.6 ps, largest slew at a register 79.9 ps, wire 226698 um

The spread is not between gated and free flops: both groups have a mean
of 1.881 ns. It is regional. The table below gives the extracted arrivals by
sink group. The column store's 72 row gates, whose 20 flops each lie spread
over about 700 x 100 um of the band between the third bank and the spine
edge, and the input registers at the sample pins are late. The flops east of
x = 1300 um and the clock gates of the class, mean and blend stages are
early.

============================================  =====  ======  ======  ======
Group                                         Flops  Min     Mean    Max
============================================  =====  ======  ======  ======
Column store rows (``g_store_row``), gated    1,440  1.849   1.931   2.022
Free flops in the south band (port inputs)    262    1.867   1.906   1.996
View buffer ring words, gated                 1,280  1.828   1.878   1.931
Free flops east of x = 1300 um                900    1.779   1.881   1.935
Column class registers (``g_class``), gated   704    1.786   1.835   1.900
Trimmed mean and blend, gated                 218    1.797   1.838   1.883
============================================  =====  ======  ======  ======

Leaf nets are not the cause. They average 50 um (longest 288 um), and the
leaf stage changed by -0.012 to +0.003 ns from the placement estimate to
extraction. The change sits in the branches above. On the column store's
ten-stage paths each stage below the third came out 0.007 to 0.016 ns
slower when routed, +0.057 ns in all, while the stages of the east paths
came out up to 0.019 ns faster. The routed clock wires longer than 150 um carry 0.162
fF/um in the crowded band under the banks and 0.118 fF/um in the east,
against the builder's 0.145 fF/um. The band is also where the global
router's congestion report has its worst edges, with the row gates' clock
nets among the sources. The banks take their clock from their own buffers
at the port (0.538 to 0.673 ns) and are not part of the spread.

At the top the extracted arrivals are 0.09 ns later than estimated at the
west end of the spine and 0.15 ns later at the east end. The difference
enters on the trunk, on unbuffered nets of 1,000 to 1,850 um, one of them
(``clknet_5_0_0_clk``, 1,700 um) driven by a ``sg13g2_buf_8``.

2 Attempt: spacing rule on the branch nets
==========================================

Only 32 of the partition's 2,702 clock nets carried the tree's double
spacing rule. Since the extra capacitance in the band comes from
neighbouring wires, every level above the leaves was given the rule
(``-apply_ndr full``), 686 nets in all.

The rule lowered the wire capacitance (0.133 fF/um in the band, 0.109 in
the east) but the wide nets detoured more (1.11 times their length against
1.04 in the band) and the whole tree came out 0.05 ns later. The table
below compares the result with the build of run route-2.

=============================  ============  ============
Figure                         route-2       clock-1
=============================  ============  ============
Spread, slow (ns)              0.244         0.245
Spread, fast (ns)              0.105         0.127
Mean flop arrival, slow (ns)   1.881         1.935
Global route, setup / hold     +0.559 /      +0.178 /
(slow / fast, ns)              +0.089        +0.079
Extracted after repair, setup  +0.508 /      +0.507 /
/ hold (ns)                    +0.097        +0.101
=============================  ============  ============

The spread did not move, so the rule was dropped. Only the partition was
run, and the top was not rebuilt on it.
