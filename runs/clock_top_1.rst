=========================================================
Run clock-top-1: the top's trunk, arms and local trees
=========================================================

Release 1.3 gives the top a clock structure of its own in place of the tree
builder's single tree. This record compares the top rebuilt with the
scripts of release 1.2 (build ``base``) with the new structure (build
``clock-top-1``), both from synthesis on the same partition views, whose
mean insertion is 1.8073 ns at the slow corner and 0.7623 ns at the fast
one. Arrivals come from the ``clock-tree`` check on the routed, extracted
final database, and slack from the flow's final report.

1 Cause
=======

In release 1.2 the tree builder ran from the clk port to every sink, and
the partition pins were aimed by up to five delay buffers against a fixed
allowance of 0.23 ns for routed wires. Rebuilt on this partition, the
allowance no longer held and the partitions' flops came out 0.204 ns after
the top's at the slow corner (limit 0.150 ns in the check). The top's own
flops spread over 0.330 ns, because the builder balances the trees behind
the clock gates only coarsely.

.. code-block:: text

   flat     slow  clk   top flops          4045   4045    3.304    3.998    3.604    0.330
   flat     slow  clk   offset              0.204
   clock tree: FAIL (partition flops against top flops within 0.150 ns)

2 Fix
=====

The clk pin is placed on the west edge at the spine's middle height by the
floorplan. Five ``sg13g2_buf_8`` carry the feed along the spine to the
die's center in four sections of 415 um, with no load on the way. From the
center one arm runs west and one east, each in two sections of 421 um, and
each arm's ``sg13g2_buf_16`` stands midway between a north and a south
partition pin and drives both. The trunk is held to Metal5 and TopMetal1,
and the two arms' sections are routed to matched length, so that the east
stubs cross the log tables above Metal4 (``scripts/check_trunk.py``).

Every other clk sink hangs on one of five taps, one at each trunk node
from the center outwards, by the node nearest in x. Each clock gate is
first moved to the middle of its registers. The tree builder then works
only on the tap nets and the gated nets below them. The stage reads the
mean insertion of each corner from the partition's ``.clock`` files and
gives each tap root, each gate and each group of directly driven registers
delay buffers until the registers lie in a band of 0.1 ns at the slow
corner around the partitions' mean flop, on a trial global route. Hold
repair in the clock and global route stages now delays only the ends under
the margin.

3 Results
=========

The table below compares the two builds.

==========================================  =================  =================
Figure                                      base (release 1.2  clock-top-1
                                            scripts)
==========================================  =================  =================
Spread of top flops, slow (ns)              0.330              0.313
Top flop arrivals, slow (ns)                3.30 to 4.00       3.02 to 3.66
Partition pins, slow (ns)                   1.826 to 2.034     1.433 to 1.610
Pin spread of midpoints, slow / fast (ns)   0.015 / 0.015      0.024 / 0.009
Partition pins, mean, slow / fast (ns)      1.929 / 0.786      1.521 / 0.616
Offset, pin plus view insertion, slow       +0.132             -0.023
Offset, pin plus view insertion, fast       +0.130             +0.029
Offset, flat timing, slow / fast (ns)       +0.204 / +0.146    +0.121 / +0.085
Tree and trunk buffers                      see note           see note
Hold cells after the clock stage            113, 1,537 um2     268, 2,865 um2
Hold cells, final                           369, 3,611 um2     290, 3,025 um2
Setup, slow / fast, flow final (ns)         +0.223 / +2.262    +0.180 / +2.282
Hold, slow / fast, flow final (ns)          +0.281 / +0.086    +0.253 / +0.082
Router and antenna markers                  0 / 0              0 / 0
Clock power (mW)                            not run            not run
==========================================  =================  =================

The pin-plus-insertion offset counts each partition's flops at its pin's
arrival plus the view's mean insertion. Flat timing gives the partitions'
flops about 0.10 ns more at the slow corner and 0.04 ns more at the fast
one, because the view's insertion is written for an ideal edge at the pin,
where the trunk's end buffers give a slew of about 0.40 ns into the pin's
0.41 pF. The trunk has 9 buffers and 5 tap roots, and the balance placed 309 delay
buffers on the taps and branches.

.. code-block:: text

   lsf_top  slow  clk   partition pins        4      4    1.433    1.610    1.521    0.024
   lsf_top  fast  clk   partition pins        4      4    0.581    0.651    0.616    0.009
   flat     slow  clk   top flops          4045   4045    3.005    3.597    3.310    0.263
   flat     slow  clk   offset              0.121
   flat     fast  clk   offset              0.085
   clock trunk: PASS (9 nets, 4 log tables)

4 What failed or was not checked
================================

The spread of the top's flops (0.313 ns) misses the 0.150 ns target. The
balance reached 0.24 ns of late arrivals on its trial global route, and
the extracted wires move the taps apart further: the taps' registers come
out 0.16 to 0.45 ns later than the placement estimate of the same
database, the east end's most and the center's least. Balancing on
extracted wires is the next attempt. The flat offset misses 0.050 ns for
the slew reason above, which the partition's input buffer of release 1.3
should remove.

Sign-off's power check failed to read this build's netlist, because trunk
buffers and their nets shared names. The clock stage now names the buffers
apart from their nets, and that build was not measured before this record
was written. Clock power, sign-off's slack in every mode, the full
sign-off, IR drop, DRC and LVS, and the simulations on the final netlist
were not run. The partition's new views appeared during the work and were
not used.
