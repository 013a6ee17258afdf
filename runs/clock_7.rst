=========================================================
Run clock-7: partition clock input, bank branch, balance
=========================================================

Release 1.3 places the partition's ``clk`` pin at the middle of the spine
edge. Built with the clock scripts of release 1.2, that partition (build
"pins" below) gave a spread of flop arrivals of 0.303 ns at the slow
corner, a clock pin of 0.408 pF in its slow view, 854 balance buffers and
1,086 hold cells, and it missed the power goals (6.30 mW of clock power,
21.32 mW in all). This run changes the partition's clock stage, its routed
repair and its hold repair, and rebuilds it from the floorplan.

1 Cause
=======

The port net carried the root buffer, the three bank buffers on the west
side and a diode, about 1.3 mm of wire, so the view gave the pin that wire.
The tree was balanced on a trial global route, which does not foretell the
routed wires. On the route of this run's tree the flops in the band between
the third bank and the spine edge come out about 0.2 ns later than those in
the east half, while the trial route gave about 0.08 ns. The balance then
inserted whole ``sg13g2_buf_4`` in four rounds, and each round's new route
round the congestion moved the arrivals again. Hold repair padded ends that
already met the margin (529 cells in the routed repair alone).

2 Fix
=====

* The pin drives one ``sg13g2_buf_16`` centred 14 um from it, and nothing
  else but the input's antenna diode. That buffer drives the tree's root and
  the three bank buffers, which stay at the banks' clock pins.
* Clock nets above the leaves are routed on Metal4 and Metal5 in every
  stage (``set_routing_layers -clock``).
* The clock stage no longer balances. The repair on extracted wires reads
  the routed stage's own extraction, without fill, and gives every branch
  that starts more than 0.04 ns below a window of 0.09 ns under the latest
  flop a delay buffer at its input, where the latest flop leaves room for
  it. Each buffer takes the size (``sg13g2_buf_1``, ``_2`` or ``_4``) whose
  measured delay brings its branch closest to the window, so that steps of
  0.08 to 0.15 ns are available (``flow/lsf_part/balance.tcl``). The filled
  extraction is read after it for the repair, as before.
* Hold repair in the clock, global route and routed repair stages delays
  only the ends under the margin.

The balance log of the routed repair gives late arrivals at the slow corner
on the routed wires.

.. code-block:: text

   before      1.672    2.095    0.423
   after       1.957    2.094    0.138
   buffers 337 sg13g2_buf_4 50 sg13g2_buf_2 31 sg13g2_buf_1 256

3 Results
=========

The table below compares the two builds. Arrivals are midpoints of early
and late with the 5% derates, at the slow corner with the final slow SPEF,
over all 6,142 flops. Slack is the flow's final report, power is sign-off's
power check at the workload (``--only power``), and hold cells are the
instances named ``hold*`` in the final database.

====================================  ================  ================
Figure                                pins              clock-7
====================================  ================  ================
Spread of flop arrivals (ns)          0.303             0.249
Flop arrivals (ns)                    2.310 to 2.613    1.894 to 2.143
Mean flop arrival (ns)                2.415             1.980
Bank clock pins, late (ns)            0.76 to 0.90      0.52 to 0.60
Tree cells                            3,116             2,567
of which balance buffers              854               337
Hold cells                            1,086             176
Hold cell area (um2)                  10,193            2,290
Setup, slow / fast (ns)               +0.317 / +2.169   +0.263 / +2.240
Hold, slow / fast (ns)                +0.314 / +0.099   +0.249 / +0.073
``clk`` pin, slow view (pF)           0.408             0.023
Clock power (mW)                      6.30              4.94
Power (mW)                            21.32             19.97
====================================  ================  ================

The routed repair reported 0 router and 0 antenna violations, and the
floorplan check passes. The hold cells of clock-7 come from the clock
stage (137), global route (2) and the routed repair (37). The slow view's
mean insertion is 1.916 ns and its minimum period 7.550 ns. The 5th to
95th percentile of the arrivals lies within 0.098 ns, and the 1st to 99th
within 0.143 ns. The tails are single gated groups, the latest the store
row behind gate ``_00316_`` at 2.13 to 2.14 ns.

4 What failed or was not checked
================================

The spread stays over the plan's 0.150 ns. On the routed wires before
repair the balance reaches 0.138 ns in late arrivals, and the nets that its
buffers split are routed again by the repair, which moved a few groups by
up to 0.07 ns. Run clock-8 gives the balance attempts that were not kept.

Not run on this build: the full sign-off, flat timing, the top on the new
views, and the fast corner's spread.
