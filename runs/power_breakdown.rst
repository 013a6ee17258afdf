======================================================
Run breakdown-1: power of release 1.0 by kind and unit
======================================================

Release 1.0 draws 28.02 mW in a partition and 142.33 mW in all at the
workload (run release-1, typical corner, four partitions and the top's own
30.24 mW). Release 1.1 must bring these to at most 22.4 mW and 114.0 mW, with
the clock group of each level a quarter lower (at most 6.3 mW in a partition
and 4.7 mW at the top). This run splits the release 1.0 power finer than
sign-off's groups and prices each planned change before the RTL is changed.

Every table below comes from ``make power-breakdown THREADS=1`` on the
sign-off folders of run release-1 (commit 10e56cb). Its whole output is in
``power_breakdown.txt``, and the same target will give the after-table on the
release 1.1 build. The tree-alone rows of section 4.2 come from
``scripts/power_breakdown.py`` on the same inputs without ``--gate``, and the
top in all and the floor case of section 4.3 are sums of these figures.

1 Method
========

``scripts/power_netlist.tcl`` reads the final database, the typical
parasitics and the workload's activity of one sign-off folder. It traces the
clock tree from the clock ports through buffers, inverters and clock gates,
and writes each tree net with its wire capacitance and the pin capacitance of
every load. It then holds every pin off the clock network at zero toggles,
with its own duty, and writes each instance's power again. A register's
internal power in that second analysis is the power of its clock pin, and the
rest of its power in sign-off's table is data. ``scripts/power_breakdown.py``
joins this with sign-off's ``power/instances.tsv`` and prints the tables.

Cells are grouped by kind from the netlist and their names. Tree buffers are
the buffers on the traced clock nets, SRAM clock buffers and balance buffers
included. Hold buffers are the ``hold`` cells and delay cells, and repair
buffers are the cells that the repair steps named (``load_slew``,
``rebuffer``, ``fanout``, ``max_cap``). Registers, gates and SRAMs belong to
the unit in their name (``u_sorter``, ``u_column``, ...). A combinational
cell belongs to the unit whose register inputs it feeds, the nearest one
where several do. Each tree buffer that drives sinks is shared among its sinks
by pin capacitance (the leaf share of a unit).

The kinds add up to sign-off's totals: the tree buffers and gates give
8.454 mW and 6.286 mW, against sign-off's clock group of 8.455 mW and
6.287 mW. The second analysis gives every tree buffer within about 1 uW of
its sign-off figure, because only the gates' enables change.

2 Partition
===========

The partition's power by kind is given below (mW).

=============================  =====  ========  =========  =======  ======  =====
Kind                           Cells  Internal  Switching  Leakage  Total   %
=============================  =====  ========  =========  =======  ======  =====
clock tree buffers              2589     4.327      3.730    0.001   8.057   28.8
clock gates                      170     0.363      0.035    0.000   0.398    1.4
flop clock pins                 6142    13.207      0.000    0.000  13.207   47.1
flop data                       6142     1.568      0.248    0.004   1.821    6.5
combinational logic            21260     0.580      1.943    0.003   2.526    9.0
repair buffers                  2946     0.133      0.563    0.000   0.697    2.5
hold buffers                     302     0.015      0.005    0.000   0.019    0.1
port buffers                      94     0.001      0.002    0.000   0.003    0.0
SRAM macros                        3     1.289      0.002    0.001   1.293    4.6
total                          76514    21.483      6.528    0.010  28.021  100.0
=============================  =====  ========  =========  =======  ======  =====

The clock dominates. The tree and the flops' clock pins draw 21.7 mW of the
28.0 mW, while the flops' data, the logic, the data buffers and the SRAMs draw 6.4 mW. The
tree has 2,589 buffers for 6,315 sinks (6,142 flops, 170 gates and three
SRAMs), and 2,058 of them drive sinks, mostly one to three. Its nets carry
the capacitances below.

=============================  ========  ========================
Tree item                      Value     At the clock rate
=============================  ========  ========================
buffer internal power          4.327 mW  2.833 mW of it in leaves
net switching                  3.730 mW  11.890 mW
sink pin capacitance           19.17 pF  3.534 mW
buffer input capacitance       10.92 pF  2.013 mW
wire capacitance               34.41 pF  6.343 mW
=============================  ========  ========================

Most tree buffers (2,175) sit behind the 170 pipeline gates and switch
rarely. The 414 buffers on the free-running clock, with 1,661 sinks, draw
most of the tree's power.

The units are listed below (mW). Own power holds the unit's flops, gates,
logic and SRAMs. Still flops never change their output at the workload.

=============  =====  ==========  =========  =====  =====  =====  =====  ==========  ===========  ======
Unit           Flops  Clock pins  Flop data  Gates  Logic  SRAM   Own    Leaf share  With leaves  Still
=============  =====  ==========  =========  =====  =====  =====  =====  ==========  ===========  ======
u_sorter         788       3.247      0.463  0.025  0.734  0.000  4.468       1.182        5.650     628
u_config         597       3.285      0.005  0.000  0.014  0.000  3.304       0.955        4.259     597
u_variance       390       2.071      0.202  0.000  0.355  0.000  2.628       0.661        3.289     306
u_window         232       0.915      0.172  0.006  1.031  0.000  2.124       0.361        2.485     185
u_view_buffer   1298       0.165      0.079  0.051  0.449  1.293  2.036       0.223        2.259    1024
u_column        2164       0.235      0.596  0.285  0.133  0.000  1.249       0.677        1.926    1732
u_mbist          251       1.340      0.015  0.000  0.033  0.000  1.388       0.417        1.805     215
lsf_part own     197       1.036      0.071  0.000  0.016  0.000  1.123       0.363        1.486      98
u_trim_mean      160       0.659      0.102  0.018  0.194  0.000  0.973       0.248        1.221     125
u_blend           63       0.244      0.115  0.013  0.245  0.000  0.617       0.102        0.719      33
u_reset_sync       2       0.011      0.000  0.000  0.000  0.000  0.011       0.006        0.018       0
other              0       0.000      0.000  0.000  0.042  0.000  0.042       0.000        0.042       0
=============  =====  ==========  =========  =====  =====  =====  =====  ==========  ===========  ======

The last row holds the output port logic (0.005 mW) and 0.037 mW of cells
that reach no register.

3 Top
=====

The top's own power by kind is given below (mW). The four partitions add
4 x 28.02 mW to it.

=============================  =====  ========  =========  =======  ======  =====
Kind                           Cells  Internal  Switching  Leakage  Total   %
=============================  =====  ========  =========  =======  ======  =====
clock tree buffers              1756     3.137      2.888    0.001   6.026   19.9
clock gates                       67     0.177      0.084    0.000   0.261    0.9
flop clock pins                 4206     7.640      0.000    0.000   7.640   25.3
flop data                       4206     4.366      0.806    0.003   5.175   17.1
combinational logic            10412     0.260      0.783    0.001   1.044    3.5
repair buffers                  2354     0.175      1.363    0.000   1.538    5.1
hold buffers                     439     0.042      0.070    0.000   0.112    0.4
SRAM macros                        4     8.370      0.077    0.000   8.447   27.9
total                          71884    24.166      6.070    0.006  30.242  100.0
=============================  =====  ========  =========  =======  ======  =====

The tree has 1,756 buffers for 4,281 sinks on ``clk`` and ``tck``, 1,402 of
them leaves. Its buffers draw 3.137 mW inside and 2.888 mW on their nets
(14.03 pF of sink pins, 7.07 pF of buffer inputs and 21.13 pF of wire).

The top's units are listed below (mW).

=============  =====  ==========  =========  =====  =====  =====  =====  ==========  ===========  ======
Unit           Flops  Clock pins  Flop data  Gates  Logic  SRAM   Own    Leaf share  With leaves  Still
=============  =====  ==========  =========  =====  =====  =====  =====  ==========  ===========  ======
u_link_tx       2295       0.335      3.047  0.067  0.715  0.000  4.165       0.242        4.406    2224
u_log1           188       0.724      0.305  0.037  0.326  2.111  3.503       0.352        3.856      76
u_log0           212       0.721      0.329  0.039  0.287  2.117  3.493       0.320        3.813      31
u_log3           188       0.723      0.319  0.036  0.307  2.109  3.494       0.313        3.807      76
u_log2           188       0.724      0.300  0.037  0.272  2.111  3.444       0.339        3.783      76
u_config         225       1.166      0.054  0.000  0.094  0.000  1.314       0.428        1.742      87
u_table_mbist    188       0.897      0.395  0.000  0.017  0.000  1.309       0.327        1.635      63
u_mbist_ctrl     193       1.064      0.015  0.000  0.000  0.000  1.079       0.384        1.463     193
u_distribute     220       0.580      0.226  0.037  0.169  0.000  1.011       0.292        1.303     128
u_link_rx        125       0.538      0.184  0.007  0.061  0.000  0.790       0.322        1.112      29
u_tap            182       0.156      0.001  0.000  0.001  0.000  0.158       0.058        0.216     128
u_reset_sync       2       0.011      0.000  0.000  0.000  0.000  0.011       0.003        0.015       0
other              0       0.000      0.000  0.000  0.445  0.000  0.445       0.000        0.445       0
=============  =====  ==========  =========  =====  =====  =====  =====  ==========  ===========  ======

The last row holds the output port logic (0.420 mW), top-level cells and
cells that reach no register.

4 Planned changes
=================

4.1 Gating of the holding registers
-----------------------------------

Each holding register group gets a gate enabled by its own load. State
machines, pulse flops, synchronizers and the BIST engines' counters stay on
the free-running clock. A gate saves its flops' clock pins while it is
closed and, with the group placed behind it, the leaf buffers that serve
them. It costs its own clock pin and its internal power, taken as the mean of
the 170 (partition) and 67 (top) gates of release 1.0.

=========================  ============================  ==============================
Item                       Partition                     Top
=========================  ============================  ==============================
units                      u_config, u_mbist             u_config, u_mbist_ctrl,
                                                         u_table_mbist
flops in the units         848                           606
gated flops                824                           549
flops left on the clock    24 (u_mbist)                  57
new gates                  31                            23
gates closed               every cycle                   95% of cycles
clock pins saved           4.493 mW                      2.673 mW
leaf share saved           1.316 mW                      0.979 mW
new gates' own power       0.062 mW                      0.060 mW
gating saves               5.746 mW                      3.592 mW
=========================  ============================  ==============================

In the partition no configuration traffic reaches the units at the workload
and every u_config flop holds its value, so the gates stay closed. At the
top ``command_done`` pulses in about one cycle in twenty, so every top gate is
taken as open for that share. The BIST data registers (``read_data``) load
every cycle in functional mode today. Their gates follow the registered BIST
mode, so they also lose their data power (0.395 mW in u_table_mbist), which
is not counted here.

4.2 Tree rebuilt from its sinks
-------------------------------

The rebuilt tree is sized from its sinks at a fanout of 8 in each clock
domain (the free-running clock and each existing gate), and no subtree grows.
Leaf and trunk buffers keep their present mean internal power, each net its
present activity, and the sinks their pin capacitance. Buffer input
capacitance shrinks with the buffer count. Wire is kept whole, because the
leaf nets still reach every sink and the trunk still spans the block, so the
figure is conservative where the new tree's wire is shorter.

=============================  =====================  =====================
Item                           Partition              Top
=============================  =====================  =====================
free-running buffers now       414 (318 leaves)       333 (244 leaves)
rebuilt, tree alone            239 (208 leaves)       141 (122 leaves)
rebuilt, after gating          126 (109 leaves)       66 (57 leaves)
gated-domain buffers           2175 to 814            1423 to 567
clock group now                8.454 mW               6.286 mW
clock group, tree alone        6.194 mW               4.469 mW
clock group, both changes      4.792 mW               3.662 mW
goal                           6.3 mW                 4.7 mW
=============================  =====================  =====================

The tree alone meets each level's clock goal, by 0.11 mW in the partition
and 0.23 mW at the top.

4.3 Both changes
----------------

Gating and the tree overlap in the gated flops' leaf buffers. To count them
once, the rebuilt tree is sized over the sinks that stay on the free-running
clock (the gated flops leave it and the new gates join it), and a level's
power after both changes is its power now, less the gated flops' clock pins,
less the fall of its clock group. The table below gives this estimate, and a
floor case in which the gates save their flops' clock pins only and each
clock group falls only to its goal.

=======================  =========  =========  ==========
Figure                   Now        Estimate   Floor case
=======================  =========  =========  ==========
partition                28.02 mW   19.87 mW   21.37 mW
top's own                30.24 mW   24.94 mW   25.98 mW
top in all               142.33 mW  104.42 mW  111.46 mW
goal, partition                     22.4 mW    22.4 mW
goal, top in all                    114.0 mW   114.0 mW
=======================  =========  =========  ==========

Both goals close on paper in either column. The top closes only because the
partitions fall below their own goal: with each partition at exactly 22.4 mW
the top would need its own power at 24.4 mW, 0.5 mW below the estimate.

4.4 Other recovery
------------------

The breakdown also prices the pools below, none of which is counted in the
closing table (mW).

==============================================  =========  ==========
Pool                                            Partition  Top
==============================================  =========  ==========
data cells above the smallest size (whole)      0.717      0.757
hold buffers (whole)                            0.019      0.112
still flops outside the gated groups, clock     8.896      2.707
==============================================  =========  ==========

Sized cells and hold buffers give their whole power, of which only the part
above the slack's need can go, and no slack run was made for it. The hold
buffers draw too little to be worth a change. Still flops are the real
reserve: 628 sorter flops (3.58 mW), 306 in u_variance (2.19 mW) and 185 in
u_window (1.01 mW) are clocked every cycle but never change at the workload.
Their data path would need its own enable, so they are not planned for 1.1.

5 Estimated and not checked
===========================

* The flops' clock pins, the tree's capacitances and every release 1.0 row
  are computed from run release-1's analysis. The savings are estimates: the
  number of new gates (one per 32 flops of a register), their power, the
  share of cycles with a gate open, the placement of each gated group behind
  its gate, and the rebuilt tree's buffer counts and per-buffer power.
* The registers that stay on the free-running clock are picked by name
  (``power.mk``), from the groups that the release 1.1 clocking names. The
  RTL change may keep a few more.
* The rebuilt tree's slew, skew and insertion delay were not checked, and a
  fanout-8 leaf may need a larger buffer than today's mean.
* The figures are at the typical corner from a run without cell delays, as
  sign-off's power is, so glitch power is not included.
* ``make power-breakdown-bad`` was run and failed on both spoiled inputs
  (a power value of ``1.0e-0x`` and a sign-off folder without its layout).

6 After the change (run release-2)
==================================

The same generator was run on the sign-off folders of run release-2, which
built release 1.1 from a clean checkout. Its whole output is in
``power_breakdown_release_2.txt``. The table below sets the estimate of
section 4 beside the measured figures (mW, typical corner, workload run).

=============================  ==========  ========  ==========
Figure                         release-1   Estimate  release-2
=============================  ==========  ========  ==========
Partition, total               28.02       19.87     20.09
Partition, clock group         8.46        4.79      5.05
Partition, flop clock pins     13.21                 8.63
Partition u_config, own        3.30                  0.15
Top's own logic                30.24       24.94     25.48
Top, clock group               6.29        3.66      3.79
Top in all                     142.33      104.42    105.83
=============================  ==========  ========  ==========

The partition's clock group is the tree buffers (4.59 mW on 2,704 buffers,
1,952 of them driving sinks) and the 209 gates (0.47 mW). Both levels land
within 1.5% of the estimate. The flops that never change at the workload
outside the gated groups are still clocked: 3.28 mW in the partition's
sorter, 2.03 mW in its variance unit and 0.94 mW in its window unit,
counted with their leaf share.
