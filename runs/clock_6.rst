=======================================================
Run clock-6: partition setup margin for its timing view
=======================================================

In runs clock-4 and clock-5 sign-off's slack check of the top failed at
the four partition clock pins, while the partition's own sign-off passed
with +0.056 ns of setup. This run changes only the partition's repair on
extracted wires and rebuilds the top on the new views.

1 Cause
=======

The top's check reads the minimum period that the partition's slow view
gives its clock pin.

.. code-block:: text

   fail min_period/func/slow_1p08V_125C: -0.001229 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss, by 0.004916 ns in all

The view's figure was 7.81373 ns (7.74672 ns in release-1). Written again
in a session of its own, the view gives the same figure, which moves by
exactly the 0.25 ns of setup uncertainty when that is taken out, so it
comes from a setup path. The timer's own minimum period in that session
is 7.76 ns. Timed with a growing transition at the clock port, the
partition's worst slack goes from +0.055 ns (0 and 0.36 ns) to +0.019 ns
(1.0 ns) and -0.001 ns (1.9 ns), on the write data of bank 0.

.. code-block:: text

   u_view_buffer.g_bank[0].u_sram.u_macro/A_DIN[40] (RM_IHPSG13_1P_512x64_c2_bm_bist)    9.22    9.22    0.00 (VIOLATED)

The view therefore takes the minimum period at the slowest clock edge of
its table (1.9 ns). The banks' own clock buffers hang on the port net
ahead of the tree, so a slow edge delays the flops more than the banks,
and the write paths into the banks lose time. The new tree clocks the
flops about 0.12 ns later than release-1's, which took that margin away.

2 Fix
=====

The partition's repair on extracted wires keeps 0.1 ns of setup instead
of 0.05 ns (``flow/lsf_part/eco.tcl``). It resized 59 cells, and the cell
count stayed at 34,883.

3 Results
=========

The partition's minimum period at the slow corner fell from 7.81373 to
7.76580 ns, and the flow's final setup slack rose from +0.055 to +0.088 ns
(hold +0.102 ns). Its clock tree is that of run clock-4. The top was
rebuilt from its floorplan on the new views. Its tree came out different
from run clock-5 (1,054 tree buffers in 4 to 18 levels, 1,081 in 3 to 16
before), with the partition pins aimed as in run clock-5. The table below
compares both levels with release-1. Tree figures are the builder's,
arrivals and spread come from the ``clock-tree`` check at the slow corner,
and slack, slew and power from sign-off.

================================  =============  =============  =============  =============
Figure                            lsf_part,      lsf_part,      lsf_top,       lsf_top,
                                  release-1      clock-6        release-1      clock-6
================================  =============  =============  =============  =============
Tree buffers (clk)                2,543          1,786          1,694          1,054
Balance and pin buffers           43 + 3         175 + 3        4              12
Leaf buffers                      2,045          1,419          1,357          838
Mean leaf fanout                  3.0            4.3            3.0            4.8
Levels (path depth)               10 to 12       9 to 11        4 to 18        4 to 18
Insertion, builder (ns)           1.68 to 1.80   1.65 to 1.84   0.86 to 2.83   1.03 to 3.21
Flop arrivals, slow (ns)          2.04 to 2.50   2.17 to 2.64   2.61 to 3.11   3.01 to 3.76
Spread of flops, slow (ns)        0.236          0.234          0.219          0.413
Offset of partition flops (ns)    within 0.150   none           within 0.150   -0.030 /
                                                                               +0.056
Clock slew, typical (ps)          50.6           100.5          54.5           94.3
Clock power (mW)                  8.46           6.11           6.29           4.47
Setup / hold, sign-off (ns)       +0.067 /       +0.088 /       +0.484 /       +0.110 /
                                  +0.103         +0.102         +0.095         +0.100
================================  =============  =============  =============  =============

.. code-block:: text

   PASS  slack        60 of 60 items passed, 312 s
   PASS  clocks       15 of 15 items passed, 593 s
   PASS  slack        69 of 69 items passed, 216 s
   PASS  clocks       24 of 24 items passed, 363 s
   min_period/func/slow_1p08V_125C pass 0.0467 ns (at least 0), u_part0/clk

The first two lines are the partition's, the rest the top's. The top's
port registers lie within 0.203 ns of their mean at the slow corner
(limit 0.5 ns), against 0.079 ns in release-1. The
partition's total power at the workload is 25.51 mW (28.02 mW in
release-1). The top's total of 28.98 mW leaves out the partitions, whose
power was run into another folder, so it is not comparable with
release-1's 142.33 mW.

4 What failed or was not checked
================================

The spread of the top's flops rose to 0.413 ns (0.256 ns in run clock-5)
when the top was rebuilt on the new views. The tree builder gave the
placed top a different tree (depth 4 to 18 against 3 to 16), and the
balance of the top's flops is left to it alone. The ``clock_skew`` row of
``signoff/pending`` stays with these figures.

Not run on this layout: the full sign-off of either level, IR drop, DRC
and LVS, the simulations on the final netlists, the equivalence check,
and flat timing in the shift and BIST modes. Only the functional mode was
timed flat (setup +0.088 ns, hold +0.100 ns).
