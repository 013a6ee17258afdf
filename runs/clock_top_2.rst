====================================================================
Run clock-top-2: the top's registers balanced on their routed wires
====================================================================

Run integrate-1 left the top's flops spread over 0.221 ns and 0.076 ns
before the partitions' flops at the slow corner. This record starts from a
copy of that build (both levels built from commit 3584ed4) and rebuilds only
the top, with the partition and its views unchanged. Arrivals come from the
``clock-tree`` check and the offset from the flat sessions of
``flat-timing``, both on the routed, extracted final databases. Clock power
comes from sign-off's power check alone.

1 Cause
=======

The paths of the earliest and latest flops were read on the integrate-1
database and on a fresh trial route of its clock stage. Three effects set
the figures.

* The trunk comes out 0.09 to 0.14 ns later once routed than on the trial
  route (``clock_feed_4_buffer/A`` 0.577 to 0.632 ns, every tap root's input
  0.12 to 0.14 ns later). This moves every register alike and only explains
  part of the offset.
* Below the taps the gated groups move by 0.12 to 0.25 ns. They move most
  where a clock gate (``sg13g2_slgcp_1``) drives a long net to the root of
  its own tree and the group has no delay buffer to absorb it. For example,
  the data gate of ``u_distribute.g_part[3]`` moves by 0.254 ns, of which
  0.05 ns is the gate's output net alone. A fresh trial route of the clock
  stage's database already spreads the flops over 0.215 ns, because the
  stage's repair after its balance moves them too.
* The views' mean insertion (1.9160 ns slow, 0.7955 ns fast) assumes an
  ideal edge at the partition pin. The stubs give the pins a slew of
  0.075 ns at slow and 0.035 ns at fast, which adds 0.044 and 0.014 ns in
  the partition's clock input buffer. The view's clock-to-output arcs rise
  by the same amount along their input-slew index. With the pins' arrival
  of 1.240 ns this gives 3.2000 ns, and flat timing gives 3.200 ns.

2 Fix
=====

The top now defines ``balance_routed_tree`` (``flow/lsf_top/balance.tcl``),
which the common repair stage calls on the routed stage's own extraction
without fill, as the partition does. The partition's procedures were moved
to ``flow/common/balance.tcl`` unchanged. The walk up from a register stops
at its tap root, so no buffer lands on the trunk, which also drives the
partition pins. The aim at each corner is the pins' mean arrival plus the
view's mean insertion plus the slew's share read from the view at the
measured pin slew. Early branches get delay buffers (``sg13g2_buf_1``,
``_2`` or ``_4`` by measured delay) into a window of late arrivals at the
slow corner that reaches 0.025 ns below and 0.045 ns above the aim. The
window reaches further above because a few branches behind long gate
outputs stay late whatever their delay buffers. The delay buffers are then
resized where that brings a branch closer to the window, and a branch that
is still late loses a delay buffer where none of it falls below the window.

The route of the nets that the new buffers split moved the balanced
branches by +0.016 ns on average against the balance, and by up to
+0.062 ns at the link transmitter's entry gates on the centre tap. There one
leaf net feeds the delay chains of eight entry gates, which all got a
buffer, and a ``sg13g2_buf_1`` was legalized 16 um from its load (0.102 to
0.122 ns). A new stage (``6_4_trim``, ``flow/lsf_top/trim.tcl``) therefore
balances once more on the repaired stage's own extraction. It mostly
resizes, which moves no net, so its route keeps the figures. The stage's
route report is the one that ``ci-route`` now reads for the top. A removal
that let a branch fall below the window came out 0.04 ns early after the
route of the joined net, which is why a removal must now keep the branch
inside.

Two changes to the clock stage lower the clock power. A delay buffer there
that drives one input is a ``sg13g2_buf_1``, which delays about 0.1 ns at
the slow corner for a third of the energy of a ``sg13g2_buf_4``. The tree
builder's cells stop at ``sg13g2_buf_4``, with ``sg13g2_buf_8`` roots only,
because its 555 ``sg13g2_buf_8`` took 3.1 of the top's 5.6 mW of clock
power.

.. code-block:: text

   6_3_eco.balance:  window 3.309 to 3.379 (late, slow)
   before      3.169    3.412    0.243  -0.046 -0.042
   after       3.271    3.420    0.150  +0.016 -0.016
   buffers 64, resized 32, removed 0
   6_4_trim.balance:
   before      3.280    3.458    0.178  +0.039 -0.008
   after       3.293    3.437    0.144  +0.031 -0.011
   buffers 0, resized 45, removed 1

3 Results
=========

The table below compares the integrate-1 build with the steps of this run,
each named by its commit. Commit 355a286 only balanced on the routed wires,
commit 28afc6f added the trim stage, commit d63f8d0 the clock stage's
``sg13g2_buf_1`` chains and the window, and commit af6fb37 (clock-top-2)
the tree builder's smaller cells.

==================================  ===============  ===============  ===============  ===============  ===============
Figure                              integrate-1      355a286          28afc6f          d63f8d0          af6fb37
==================================  ===============  ===============  ===============  ===============  ===============
Spread of top flops, slow (ns)      0.221            0.172            0.142            0.134            0.139
Top flop arrivals, slow (ns)        3.005 to 3.226   3.125 to 3.297   3.129 to 3.271   3.123 to 3.257   3.135 to 3.275
Pin spread, slow / fast (ns)        0.001 / 0.002    0.001 / 0.002    0.001 / 0.002    0.011 / 0.004    0.008 / 0.001
Offset, flat, slow / fast (ns)      +0.076 / +0.040  -0.000 / +0.009  0.000 / +0.010   -0.024 / +0.006  -0.032 / +0.011
Trunk buffers and tap roots         14, 374 um2      14               14               14               14, 374 um2
Tree buffers                        1,105, 20,187    1,105            1,105            1,105, 20,187    1,197, 16,598
Clock-stage delay buffers           441, 6,401 um2   441              441, 6,265       494, 4,017       488, 3,877 um2
Routed balance buffers              0                90               90, 838 um2      64, 613 um2      64, 626 um2
Hold cells                          298, 3,046 um2   299              299, 3,054       308, 3,190       244, 2,647 um2
Setup, flow final, slow / fast      +0.278 / 2.342   +0.256 / 2.307   +0.213 / 2.293   +0.375 / 2.420   +0.283 / 2.352
Hold, flow final, slow / fast       +0.229 / 0.079   +0.222 / 0.051   +0.182 / 0.042   +0.248 / 0.061   +0.212 / 0.059
Setup / hold, flat, worst (ns)      +0.209 / 0.073   +0.257 / 0.051   +0.213 / 0.050   +0.263 / 0.061   +0.263 / 0.060
Router and antenna markers          0 / 0            0 / 0            0 / 0            0 / 0            0 / 0
Clock power, sign-off (mW)          6.34             not run          6.44             5.61             4.75
==================================  ===============  ===============  ===============  ===============  ===============

The offset is the partitions' mean flop less the top's, and the slack is in
ns. The integrate-1 cell counts and clock power come from its repair and
final stages rebuilt in a scratch folder from the same routed database with
the scripts of commit 2ab5c16, and its slack from ``runs/integrate_1.rst``.
Tree buffers are the tree builder's, below the taps and the gates, with the
area in um2. Hold cells are counted by name. Every stage still delays only
the ends under its margin, and the count follows the clock stage's tree
(217 after the clock stage and 308 after global route in commit d63f8d0).

.. code-block:: text

   flop_spread      lsf_top  slow       0.139  <=0.150      PASS  latest u_link_tx.g_entry[29].stored[32]$_DFF_P_/CLK
   insertion        lsf_top  slow       3.275  <4.680       PASS  range 3.135 to 3.275
   pin_spread       lsf_top  slow       0.008  <=0.030      PASS  latest u_part1/clk
   pin_spread       lsf_top  fast       0.001  <=0.030      PASS  latest u_part1/clk
   mean_offset      flat     slow      -0.032  +-0.050      PASS  partition 3.176, top 3.208
   mean_offset      flat     fast       0.011  +-0.050      PASS  partition 1.306, top 1.295
   clock trunk: PASS (9 nets, 4 log tables)
   lsf_top: 0 floorplan target(s) missed

Sign-off's slack check (69 items, every mode at slow and fast, the
partition as its views) and clock check (24 items, port registers against
the mean arrival included) pass on the final layout of commit af6fb37.

.. code-block:: text

   PASS  slack        69 of 69 items passed, 42 s
   PASS  clocks       24 of 24 items passed, 80 s
   figures: period_ns=7.8125 setup_slack_ns=0.28177 hold_slack_ns=0.058923

Sign-off's power check gives the top 4.75 mW of clock power and 26.34 mW of
power, with the partitions only as their views state, against 6.34 mW and
27.90 mW for integrate-1. The goal of release 1.3 is 3.83 mW. Summed by
instance from that check, the tree builder's buffers take 2.92 mW, the
clock-stage delay buffers 1.14 mW, the trunk 0.31 mW, the clock gates
0.24 mW and the routed balance buffers 0.14 mW.

The trunk is routed again with each new clock stage, and the pins now
arrive at 1.212 to 1.220 ns at slow, against 1.239 to 1.241 ns in
integrate-1. The partition flops in the flat design therefore spread over
0.258 ns (0.250 ns in integrate-1), while the partition's own spread is
unchanged. The ``tck`` flops spread over 0.063 ns with the smaller tree
cells (0.027 ns before). ``runs/lsf_top_clock.png`` shows the trunk and
trees of clock-top-2.

4 What failed or was not checked
================================

The top's clock power misses its goal of 3.83 mW by 0.92 mW. The spread is
within its target by 11 ps, and the slow offset by 18 ps. Both depend on
the trim stage, whose own route can still move a branch whose nets it
changed.

Sign-off was run only for power, slack and clocks. The full sign-off, IR
drop, DRC and LVS decks, the simulations on the final netlist,
``clock-tree-spoiled``, the hand-off views and CI were not run on this
build. The partition was not rebuilt. Its report stages
read ``flow/common/extracted.tcl``, which now reports the router's markers
of every routed stage with a marker file, so they would run again.
