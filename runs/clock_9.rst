============================================================
Run clock-9: partition balance buffers measured where placed
============================================================

The partition balances its tree in the repair on extracted wires (run
clock-7). In run integrate-1 the balance measured 0.138 ns of late arrivals
on its own figures, and the final database gave a spread of 0.249 ns. This
run finds where the difference arises and changes how the balance places its
buffers. It rebuilds the repair and final stages of the partition from the
routed stage of integrate-1, which is unchanged, at four threads (build
pclk2, commit 8714ba7). The same stages rebuilt with the scripts of
integrate-1 give its arrivals to the picosecond, so integrate-1 is the
before below.

1 Cause
=======

The late arrival of every flop after the balance, as the balance measured
it, was compared with the final database on its slow extraction, and each
flop's difference was followed cell by cell up its path. The flops end
0.033 ns later than measured on average, with a standard deviation of 0.017
ns and up to 0.178 ns. The latest are the store row behind gate ``_00316_``.
Below, each cell on their path gives the growth of its input net's delay
and of its own delay against the balance's figures, and its final arrivals.

.. code-block:: text

   cell                              net      cell     in -> out (ns)
   g_store_row[12].u_gate.u_gate    -0.000   +0.063   1.083 -> 1.320
   clkbuf_0__00316__balance8912     +0.003   +0.060   1.324 -> 1.544
   clkbuf_0__00316_                 +0.004   +0.015   1.549 -> 1.719

The wires above the gate agree within 0.01 ns. The gate and its balance
buffer are slower because their loads grew. The buffer was inserted on top
of the tree buffer that it feeds and measured there, so that its own net
was a few microns long. The band between the banks and the spine edge has
no free site there, and the legalizer of the repair put the buffer 27 um
above and 11 um beside it. The gate's net was then routed with 68 um of
wire (18.4 fF, against 5.6 fF measured and 18 um before the balance) and
the buffer's own net with 43 um (10.6 fF, 1.7 fF measured). In all, 334 of
the 337 balance buffers were moved, by up to 37 um, and 182 tree cells were
moved to make room for them, by up to 38 um. Their output nets were routed
again, the largest with 0.043 pF more wire (``clknet_0__00289_``).

Other causes were ruled out on the same comparison. The repair resized no
tree cell, the hold repair of this stage added no cell (the 176 hold cells
come from the clock and global route stages), the leaf nets changed their
flops' arrivals by at most 0.003 ns, and the balance and the measure both
read extractions without fill.

2 Fix
=====

* The tree cells are held in place (``FIRM``) before the balance, so that
  only the new buffers, the flops and other cells move when it legalizes.
* Each balance buffer is inserted at ``sg13g2_buf_4``, legalized at once,
  held where it lands and only then sized by its measured delay, on the
  estimates of its two nets at that place. The smaller sizes fit the same
  site. A buffer whose every size puts its branch past the latest flop is
  taken out again. The walk and the window are those of ``balance.tcl``,
  which is unchanged. The procedures stand in
  ``flow/lsf_part/rebalance.tcl``.

The balance log of the repair stage gives late arrivals at the slow corner.

.. code-block:: text

   before      1.672    2.095    0.423
   after       1.951    2.094    0.143
   buffers 181 sg13g2_buf_4 23 sg13g2_buf_1 127 sg13g2_buf_2 31

The final database now agrees with what the balance measured within 0.010
ns on average (standard deviation 0.007 ns, from -0.042 to +0.042 ns), and
no tree cell moved.

3 Results
=========

The table below compares the two builds. Arrivals are midpoints of early
and late with the 5% derates, at the slow corner with the final slow SPEF,
over all 6,142 flops (clock-tree check). Slack is the flow's final report,
power is sign-off's power check at the workload, tree buffers are the
buffers that drive clock nets, and hold cells are the instances named
``hold*``.

====================================  ================  ================
Figure                                integrate-1       clock-9
====================================  ================  ================
Spread of flop arrivals (ns)          0.249             0.166
Flop arrivals (ns)                    1.894 to 2.143    1.862 to 2.028
Mean flop arrival (ns)                1.980             1.943
Tree buffers                          2,567             2,411
of which balance buffers              337               181
Hold cells                            176               176
Hold cell area (um2)                  2,290             2,290
Setup, slow / fast (ns)               +0.263 / +2.240   +0.227 / +2.239
Hold, slow / fast (ns)                +0.249 / +0.073   +0.203 / +0.070
``clk`` pin, slow view (pF)           0.023             0.023
Clock power (mW)                      4.94 *            4.78
Power (mW)                            19.97 *           19.81
====================================  ================  ================

\* Run clock-7, whose scripts integrate-1 used. Integrate-1 itself was not
measured.

The repair stage's report gives 0 router and 0 antenna violations, the
final antenna check found none, and the floorplan check passes. The power
check ran at the typical corner on the workload run. It printed the first
two lines below, and its report gives the clock power.

.. code-block:: text

   PASS  power        3 of 3 items passed, 234 s
   figures: power_mw=19.809
   clock_power_mw     4.782

The hand-off views and the filled GDS of the partition were built from the
final database.

4 What failed or was not checked
================================

The spread stays over the plan's 0.150 ns. Its tails are single gated
groups. At the late end, groups behind a balance buffer at a gated
branch's root end up to 0.04 ns later than measured, because the nets that
the buffer splits are routed round the band and come out longer than their
estimates. At the early end, leaves in the band lie 0.04 ns under the bulk,
because the nearest free site makes their smallest step 0.145 to 0.17 ns,
more than their room under the latest flop.

Other variants were taken through the final extraction from the same routed
stage and not kept. The table below gives their spreads.

==============================================================  ========
Variant                                                         Spread
                                                                (ns)
==============================================================  ========
Every other cell held while a buffer is legalized                0.206
Flops held as well as the tree cells                             0.188
Window aimed 0.02 ns under the latest flop                       0.164
Second pass in the ECO on the balance of integrate-1             0.213
==============================================================  ========

With every cell held, the buffers landed up to 54 um from their loads and
few early branches could take one. Holding the flops had the same effect,
less strongly. Aiming under the latest flop moved the figure by less than a
reroute moves it, so it was not kept. The second pass extracted the routed
ECO by OpenROAD, resized, removed or added balance buffers towards a window
of 0.09 to 0.12 ns and routed the changed nets, up to three rounds. On the
kept balance a round gave 0.173 to 0.193 ns of late arrivals once routed,
against 0.174 ns before the first, because every resized or new buffer is
legalized and routed round the band again, so it was left out.

The top was not rebuilt on the new partition views, so its figures in the
clock-tree check are those of integrate-1. Against that top the flat mean
offset reads 0.038 ns at slow, and the check fails on the pending list's
``clock_offset`` row, which names a miss that this pairing does not show.
The pending row ``clock_skew`` still gives 0.249 ns for the partition. Not
run on this build: the full sign-off, the equivalence check, flat timing on
a rebuilt top, and the fast corner's spread.
