==================================================================
Run clock-top-3: the top's clock power within release 1.2's figure
==================================================================

The top's local trees of run clock-top-2 took 4.69 mW of clock power in
sign-off's power check on a clean build of both levels at commit 3d0b8ea
(build ``rc2``), against the goal of 3.83 mW. This run starts from a copy of
that build and rebuilds the top from its clock stage, with the partition
and its views unchanged. Arrivals come from the ``clock-tree`` check and the
offset from the flat sessions of ``flat-timing``, both on the routed,
extracted final databases. Clock power comes from sign-off's power check
alone, and is split below by instance name from its ``instances.tsv``.

1 Cause
=======

Of the 4.69 mW, the tree builder's buffers took 3.06 mW, the clock stage's
delay buffers 0.93 mW, the trunk and tap roots 0.34 mW, the clock gates
0.24 mW and the routed balance buffers 0.11 mW. Almost every register of
the top sits behind one of the 77 clock gates, and only 172 flops and the 8
clock pins of the log tables hang directly on the tap trees. On the clock
stage's trial route those arrived from 1.57 ns at the slow corner, where
the gated registers reached 3.46 ns, and they shared leaves with the
gates, so the clock stage gave each of their leaves a chain of its own. Traced through the netlist, 279
delay buffers with 0.71 mW served these 180 pins alone, against 129 buffers
and 0.33 mW for the chains ahead of the gates.

The tree builder sizes its cells with margin on the slew aim. On the
clock stage's trial route, 1,004 of its cells and roots kept the
slow-corner slew at every load within the 0.15 ns aim at a smaller size,
613 of them going from ``sg13g2_buf_4`` to ``sg13g2_buf_2``. A leaf
``sg13g2_buf_4`` takes 0.028 pJ of internal energy an edge at the slow
corner, a ``sg13g2_buf_2`` 0.015 pJ.

The kit's delay cells were compared with the ``sg13g2_buf_1`` chains and
not used. At the typical corner, which the power check uses, a
``sg13g2_dlygate4sd3_1`` gives 0.40 ns for 0.041 pJ of internal energy and
a ``sg13g2_buf_1`` 0.096 ns for 0.011 pJ. With the input that each stage
charges, a delay cell saves about a quarter of the energy of a chain of
equal delay. Its delay falls by 2.15 from slow to fast, the
buffer's by 1.96, so a mixed chain would move the fast offset against the
slow one by about 0.045 ns for each ns of delay, where the slack at fast is
0.021 ns.

2 Fix
=====

The clock stage gives the registers and tables of each tap that no gate
drives a net of their own, driven by one ``sg13g2_buf_8`` placed at their
centroid on the tap net, and the tree builder builds a tree below it.
The resizing below then shrinks that buffer like the tap roots. The
balance then delays them by one chain ahead of that buffer. After the trial
route and before the balance, every tree cell, leaves first and the tap
roots last, takes the smallest of ``sg13g2_buf_1`` to ``_8`` that keeps every
load within ``clock_max_slew`` at the slow corner. The balance and the
routed balance then aim the registers on the resized tree as before
(commit 5b9b092).

That build left the link receiver's word gate and other deep gated groups
up to 0.21 ns after the routed balance's window. The routed balance and the
trim stage therefore also try the tree builder's cells on such a branch at
larger sizes, and keep the size that brings the branch closest to the
window (commit 8e37796). Only larger sizes are tried, so the slew at the
loads can only fall.

.. code-block:: text

   tree cells resized: {sg13g2_buf_2 sg13g2_buf_1} 116 {sg13g2_buf_4 sg13g2_buf_1} 208
       {sg13g2_buf_4 sg13g2_buf_2} 613 {sg13g2_buf_8 sg13g2_buf_1} 23
       {sg13g2_buf_8 sg13g2_buf_2} 20 {sg13g2_buf_8 sg13g2_buf_4} 24
   5_cts.balance:   round 4  buffers 280  earliest 3.049  latest 3.274  aim 3.174
   6_3_eco.balance: window 3.346 to 3.416 (late, slow)
   before      3.139    3.624    0.485  -0.036 -0.054
   after       3.318    3.479    0.162  +0.008 -0.031
   resized 141 sg13g2_buf_8 39 sg13g2_buf_4 67 sg13g2_buf_2 35

3 Results
=========

The table below compares the start build with the two steps of this run,
each named by its commit. Slack is in ns, areas in um2, and the offset is
the partitions' mean flop less the top's. Tree buffers are the tree
builder's, ``tck`` included, and the trunk row counts the tap roots and the
new roots of the ungated registers. Hold cells are counted by name.

==================================  ===============  ===============  ===============
Figure                              rc2 (3d0b8ea)    5b9b092          8e37796
==================================  ===============  ===============  ===============
Spread of top flops, slow (ns)      0.323            0.298            0.212
Top flop arrivals, slow (ns)        3.180 to 3.502   3.153 to 3.452   3.140 to 3.351
Pin spread, slow / fast (ns)        0.012 / 0.005    0.003 / 0.003    0.004 / 0.004
Offset, flat, slow / fast (ns)      -0.063 / +0.001  -0.027 / +0.029  -0.012 / +0.029
Trunk buffers and roots             14, 374          19, 330          19, 330
Tree buffers                        1,213, 16,868    1,237, 11,342    1,237, 12,447
Clock-stage delay buffers           396, 3,092       278, 2,139       279, 2,337
Routed balance buffers              29, 327          54, 446          54, 486
Hold cells                          451, 4,269       377, 4,142       374, 4,121
Setup, flow final, slow / fast      +0.284 / 2.311   +0.241 / 2.292   +0.185 / 2.264
Hold, flow final, slow / fast       +0.253 / 0.051   +0.241 / 0.055   +0.268 / 0.053
Setup / hold, flat, worst           +0.227 / 0.051   +0.227 / 0.055   +0.197 / 0.053
Router and antenna markers          0 / 0            0 / 0            0 / 0
Clock power, sign-off (mW)          4.69             3.52             3.76
Power, sign-off (mW)                25.77            24.57            24.82
==================================  ===============  ===============  ===============

Of the 3.76 mW of commit 8e37796, the tree builder's buffers take 2.60 mW,
the delay buffers 0.55 mW, the trunk and roots 0.30 mW, the gates 0.22 mW
and the routed balance buffers 0.10 mW. The larger tree cells on the late
branches cost 0.25 mW against commit 5b9b092, where the chains that serve
only ungated registers had fallen to 30 buffers and 0.07 mW. The log tables' clock pins now arrive with
those registers, at 2.53 to 2.80 ns at slow against 1.83 to 2.06 ns, and
every mode still meets setup and hold in flat timing.

.. code-block:: text

   flop_spread      lsf_top  slow       0.212  <=0.150      FAIL  latest u_link_tx.g_entry[29].stored[59]$_SDFF_PP0_/CLK
   insertion        lsf_top  slow       3.351  <4.680       PASS  range 3.140 to 3.351
   pin_spread       lsf_top  slow       0.004  <=0.030      PASS  latest u_part2/clk
   pin_spread       lsf_top  fast       0.004  <=0.030      PASS  latest u_part2/clk
   mean_offset      flat     slow      -0.012  +-0.050      PASS  partition 3.211, top 3.223
   mean_offset      flat     fast       0.029  +-0.050      PASS  partition 1.312, top 1.283
   PASS  power        4 of 4 items passed
   figures: power_mw=24.819 clock_power_mw=3.763
   clock trunk: PASS (9 nets, 4 log tables)
   lsf_top: 0 floorplan target(s) missed

4 What failed or was not checked
================================

The spread of the top's flops misses 0.150 ns, in the start build
(0.323 ns, with a slow offset of -0.063 ns) as in this run (0.212 ns). On
the clean build the partitions' views give 1.878 ns of mean insertion,
against 1.916 ns in run clock-top-2, so the aim moved 0.04 ns earlier,
while the deepest gated trees did not. In commit 5b9b092 the latest group
was the 92 flops of the link receiver's word gate, eight cells below the
tap root, at up to 3.62 ns routed against a window that ends at 3.42 ns,
where the latest register on the trial route was at 3.27 ns. Larger tree
cells brought the routed balance to 0.162 ns, but the trim stage's own
measure rose from 0.181 to 0.194 ns, and the link transmitter's entry
gates are now the latest. A shallower path from the taps to the deepest
gates is the next attempt. Flow final setup at slow fell from 0.241 to
0.185 ns with the larger cells, and the clock power keeps 0.07 mW of its
goal.

Sign-off was run only for power. Its slack, clock and electrical checks,
the full sign-off, IR drop, DRC and LVS, the simulations on the final
netlist, ``clock-tree-spoiled``, the hand-off views and CI were not run on
this build. Clock slew at the flops was judged at the slow corner on the
trial route only. The picture ``runs/lsf_top_clock.png`` was not redrawn,
since the trunk, the taps and the trees look as before at its scale.
