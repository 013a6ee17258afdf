======================================================
Run clock-4: both clock trees rebuilt from their sinks
======================================================

The plan asks each level's clock power to fall by at least a quarter, to
at most 6.3 mW in a partition and 4.7 mW at the top, with timing closed.
In run release-1 the partition's tree had 2,543 buffers for 6,142 sinks,
and its leaf buffers drove three flops on average where the kit allows
eight. This record gives the cause, the change at both levels and the
figures of the routed layouts. Clock power is sign-off's ``clock_power_mw``
(power check, typical corner, workload run).

1 Cause
=======

Sign-off groups every cell whose output carries a clock. In release-1 the
partition's 8.46 mW came from 2,119 ``sg13g2_buf_4`` (4.47 mW), 303
``sg13g2_buf_8`` (2.24 mW), 153 ``sg13g2_buf_16`` (1.23 mW), the 170 clock
gates (0.40 mW) and 46 balance and bank buffers (0.13 mW). The table below
splits the tree buffers by the gate above them, from the power check's
``instances.tsv``.

=========================================  =====  =======  ======
Branch                                     Flops  Buffers  mW
=========================================  =====  =======  ======
Above the gates (free flops and gates)     1,485  414      5.18
Sorter, window, trimmed mean, blend gates  1,233  316      2.64
Column store, view buffer, class gates     3,424  1,859    0.23
=========================================  =====  =======  ======

The gates of the column store rows, the view buffer words and the column
classes are almost always closed at the workload (the class gates' output
toggles at 0.6% of the clock), so three quarters of the buffers cost
little. The power sits in the free part of the tree and behind the gates
of the pipeline stages, which run at the clock.

The leaves were small for two reasons. The builder aims at a slew of
83.6 ps at the flops when no slew is given (``LPN-0154`` in the log), and
the cluster diameter of 60 um held few sinks where a gate's group is
spread. A column store row has 20 flops over about 700 x 100 um, so a
60 um cluster holds one to three of them. The 500 um wire bound of run
clock-3 added only about 55 buffers, and the balance 43.

2 Change
========

Both levels build the tree with a slew aim of 150 ps at the slow corner,
clusters of up to 120 um, and ``sg13g2_buf_2``, ``_4`` and ``_8`` as tree
cells. The partition keeps a ``sg13g2_buf_16`` as root, and the top uses
a ``sg13g2_buf_8`` there, which also serves as the root behind each of its
gates and as the partition pin buffer. The banks keep their own buffers on
the clock port, so that their early clock is unchanged. The sign-off slew
limit of 150 ps is at the typical corner, where these leaves give about
100 ps.

The settings were chosen on the partition's clock tree stage from
placement estimates, with OpenROAD's power report at the typical corner,
the clock on the free nets and the gates' outputs at their activity in
release-1's workload. That estimate read 8.85 mW on release-1's clock tree
database and 8.55 mW on its final one, against sign-off's 8.46 mW. The
table below gives the trials that decided (tree alone, before balance and
repair).

==============================  =======  ======  ========  ==========
Partition tree settings         Buffers  Leaves  Skew, ps  Estimate mW
==============================  =======  ======  ========  ==========
release-1 (84 ps, 60 um)        2,543    2,045   122       8.60
150 ps, 60 um                   2,568    2,052   108       8.12
150 ps, 120 um                  1,630    1,335   137       7.07
150 ps, 120 um, with buf_2      1,716    1,404   129       6.49
As kept (no buf_16 in tree)     1,786    1,419   186       6.04
==============================  =======  ======  ========  ==========

A larger diameter alone (120 um at 84 ps) left the estimate at 8.06 mW,
and one of 200 um gave 7.29 mW, because its leaves need larger buffers.

3 Results
=========

The partition was run through routing, the extraction and its views, and
the top was rebuilt on those views. The table below compares both levels
with release-1. Tree figures are the builder's (``CTS-0016`` to
``CTS-0901``, placement estimates), arrivals and spread come from the
``clock-tree`` check at the slow corner, and slack, slew and power from
sign-off.

================================  =============  =============  =============  =============
Figure                            lsf_part,      lsf_part,      lsf_top,       lsf_top,
                                  release-1      clock-4        release-1      clock-4
================================  =============  =============  =============  =============
Tree buffers (clk)                2,543          1,786          1,694          1,081
Balance and pin buffers           43 + 3         175 + 3        4              7
Leaf buffers                      2,045          1,419          1,357          842
Mean leaf fanout                  3.0            4.3            3.0            4.8
Levels (path depth)               10 to 12       9 to 11        4 to 18        3 to 16
Insertion, builder (ns)           1.68 to 1.80   1.65 to 1.84   0.86 to 2.83   1.03 to 3.25
Flop arrivals, slow (ns)          2.04 to 2.50   2.17 to 2.64   2.61 to 3.11   3.12 to 3.73
Spread of flops, slow (ns)        0.236          0.234          0.219          0.262
Clock slew, typical (ps)          50.6           100.5          54.5           see clock-5
Clock power (mW)                  8.46           6.11           6.29           4.62
Setup / hold, sign-off (ns)       +0.067 /       +0.056 /       +0.484 /       fails, see
                                  +0.103         +0.102         +0.095         section 4
================================  =============  =============  =============  =============

The partition's fanout distribution went from 1:489, 2:496, 3:385, 4:144,
5:172, 6:182, 7:134, 8:5 to 1:117, 2:204, 3:245, 4:183, 5:198, 6:132, 7:88,
8:219. Its total power at the workload fell from 28.02 to 25.51 mW.

.. code-block:: text

   [INFO CTS-0901]  Latency 1651.6 - 1837.7 ps, skew 186.1 ps, largest slew at a register 151.0 ps, wire 221948 um
   PASS  slack        60 of 60 items passed, 425 s
   PASS  clocks       15 of 15 items passed, 770 s
   setup/func/slow_1p08V_125C pass 0.055628 ns (at least 0), u_column.queue_entry[3]$_DFF_P_/Q to u_window.gather_keys[180]$_DFF_P_/D

The balance on the trial route needed 175 delay buffers (43 before), since
the new tree's branches differ more, and it ended at 0.161 ns on that
route (2.539 to 2.700 ns). The partition's global route read -0.183 ns on
a write path into bank 0, whose flops are now clocked later against the
bank's early clock. Repair on extracted wires closed it (+0.055 ns at the
final stage). No router violation was left at either level.

4 What failed
=============

At the top the routed flops came out 0.23 ns later than the placement
estimate at the slow corner, against the partition pins, while the fast
corner stayed in place. The ``clock-tree`` check failed with the
partitions' mean flop 0.246 ns before the top's at the slow corner
(limit 0.150 ns). Run clock-5 corrects the aim of the partition pins.

Sign-off's slack check of the top failed at the partition clock pins.

.. code-block:: text

   fail min_period/func/slow_1p08V_125C: -0.001229 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss, by 0.004916 ns in all

The partition's slow view gives its clock pin a minimum period of
7.81373 ns (7.74672 ns in release-1). Timed in the view's own session, the
partition's worst path has +0.055 ns and the timer's minimum period is
7.76 ns. Run clock-6 gives the cause and the fix.

The partition's ``sg13g2_buf_8`` pin buffers at the top gave the
partition clock pins a slew of 0.36 ns at the slow corner. The partition
view's limit there is 1.92 ns, and sign-off does not count macro pins in
the clock slew, but the clk pin's capacitance in the view rose from 0.306
to 0.441 pF, which was not explained either.

Not run on this layout: the full sign-off of either level, IR drop, DRC
and LVS, the simulations on the final netlists and the equivalence
check. The top's total power of this run (29.24 mW) leaves out the
partitions, because their power was run into another folder. Only the
functional mode was timed flat (``clock-tree``).
