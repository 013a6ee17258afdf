=======================================================
Run clock-5: partition clock pins aimed at routed wires
=======================================================

Run clock-4 rebuilt the top's tree from its sinks, and the ``clock-tree``
check then failed. At the slow corner the partitions' mean flop came out
0.246 ns before the top's mean flop (limit 0.150 ns), while the clock tree
stage had aimed it within 0.05 ns. This run keeps the partition of run
clock-4 and its views, and changes only how the top's clock stage aims the
partition clock pins.

1 Cause
=======

The top's clock stage adds buffers at each partition clock pin until the
partition's mean flop lies within 0.05 ns of the top's mean flop, on
wires estimated from the placement. On the routed top of run clock-4 the
offset moved from about -0.01 ns to -0.246 ns at the slow corner and from
-0.01 ns to -0.007 ns at the fast one. The top's flops moved later on
routed wires than the partition pins, because the new tree reaches them
through up to 16 levels of weaker buffers whose delay grows with the wire
more than the estimate gives. In release-1 the same shift was about
0.11 ns.

2 Change
========

The aim now subtracts the shift seen in run clock-4 from each corner's
estimated offset (0.23 ns at the slow corner, none at the fast one), so
that the pins are aimed at the routed arrival. The first buffer at each
pin drives the partition's clock input, and any further stage is a
``sg13g2_buf_4`` ahead of it, since it drives that one input alone. Up to
five stages are allowed. The table below gives the stages and the aimed
offsets from ``reports/5_cts.partitions``.

========  ======  ==========  ==========
Instance  Stages  Slow (ns)   Fast (ns)
========  ======  ==========  ==========
u_part0   4       -0.006      +0.059
u_part1   2       -0.128      +0.064
u_part2   4       +0.001      +0.068
u_part3   2       -0.130      +0.063
========  ======  ==========  ==========

3 Results
=========

The table below compares the routed top with run clock-4 and release-1.
Offsets and spread come from the ``clock-tree`` check, power from
sign-off's power check and slack from sign-off's slack check.

==================================  ============  ============  ============
Figure                              release-1     clock-4       clock-5
==================================  ============  ============  ============
Offset, slow / fast (ns)            within 0.150  -0.246 /      -0.067 /
                                                  -0.007        +0.072
Top flops, slow (ns)                2.61 to 3.11  3.12 to 3.73  3.08 to 3.68
Spread of top flops, slow (ns)      0.219         0.262         0.256
Partition flops, flat, slow (ns)    not recorded  2.88 to 3.53  2.99 to 3.69
Flat timing, func, setup / hold     not recorded  +0.006 /      +0.055 /
(ns)                                              +0.091        +0.092
Flow final, setup / hold (ns)       +0.484 /      +0.182 /      +0.318 /
                                    +0.095        +0.091        +0.092
Clock power (mW)                    6.29          4.62          4.63
Cells, final                        20,326        19,939        20,045
==================================  ============  ============  ============

.. code-block:: text

   flat     slow  clk   offset             -0.067
   flat     fast  clk   offset              0.072
   clock tree: PASS (partition flops against top flops within 0.150 ns)

The eight ``sg13g2_buf_4`` stages cost about 0.01 mW of clock power.
