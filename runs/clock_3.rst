================================================================
Run clock-3: shorter tree wires and the balance, at both levels
================================================================

Run clock-2 showed that a trunk net of 1,400 um moves half of the
partition's tree by 0.07 ns whenever the router detours it. The third
attempt keeps the balance on the trial global route and bounds every tree
wire at 500 um (``-distance_between_buffers``), at both levels. A net of 500
um has about a ninth of the wire delay of one of 1,500 um, so a detour of
the same share moves its branch by a ninth as much. At the top the tree
cells above the partition clock pins and the log tables are left out of
the balance, and the partition pins are aimed at the top's mean flop on the
trial route instead of the placement estimate.

1 Partition
===========

With the 500 um bound the builder made 2,583 buffers (2,528 before) in 8 to
11 levels (7 to 9 before), and the insertion delay rose by about 0.1 ns.

::

   [INFO CTS-0901]  Latency 1603.6 - 1727.1 ps, skew 123.5 ps, largest slew at a register 79.8 ps, wire 228781 um

The table below gives the balance rounds (late arrivals at the slow corner,
on the trial route).

=====  ========  ========  ========  ========
Round  Buffers   Earliest  Latest    Step
=====  ========  ========  ========  ========
0      0         2.100     2.330     0.150
1      122       2.162     2.330     0.150
2      156       2.172     2.330     0.151
3      160       2.173     2.330     0.152
4      161       2.175     2.330     0.149
=====  ========  ========  ========  ========

On the routed partition the last round's arrivals follow the extracted
ones with a correlation of 0.91 and a slope of 1.01. The table below
compares the routed partition with the build of run route-2.

=============================  ============  ============
Figure                         route-2       clock-3
=============================  ============  ============
Spread, slow (ns)              0.244         0.220
Spread, fast (ns)              0.105         0.088
Flop arrivals, slow (ns)       1.665 to      1.768 to
                               2.152         2.249
Mean flop arrival, slow (ns)   1.881         1.982
Clock tree, setup / hold (ns)  +0.496 /      +0.679 /
                               +0.100        +0.100
Global route, setup / hold     +0.559 /      +0.541 /
(slow / fast, ns)              +0.089        +0.098
Extracted after repair, setup  +0.508 /      +0.501 /
/ hold (ns)                    +0.097        +0.100
Cells after repair             35,262        35,594
=============================  ============  ============

2 Top
=====

The table below gives the top's balance rounds.

=====  ========  ========  ========  ========
Round  Buffers   Earliest  Latest    Step
=====  ========  ========  ========  ========
0      0         2.763     3.091     0.150
1      33        2.917     3.092     0.156
2      49        2.932     3.092     0.163
=====  ========  ========  ========  ========

The partition pins then took three delay buffers each at ``u_part0`` and
``u_part2`` and one each at ``u_part1`` and ``u_part3``, against one each
before (``reports/5_cts.partitions``). The table below compares the routed
top with the build of run route-2. The offset is the mean of the
partitions' flops less the mean of the top's, in the flat design.

=============================  ============  ============
Figure                         route-2       clock-3
=============================  ============  ============
Spread of top flops, slow      0.237         0.237
Spread of top flops, fast      0.147         0.096
Mean top flop, slow (ns)       2.567         2.794
Offset, slow / fast (ns)       -0.112 /      -0.014 /
                               +0.007        +0.083
Partition pins, slow (ns)      0.885 to      1.018 to
                               1.036         1.308
Partition flops, flat, spread  0.279         0.371
Clock tree, setup / hold (ns)  +0.456 /      +0.162 /
                               +0.100        +0.100
Global route, setup / hold     +0.495 /      +0.429 /
(slow / fast, ns)              +0.100        +0.100
Extracted after repair, setup  +0.529 /      +0.481 /
/ hold (ns)                    +0.101        +0.071
Cells after repair             21,197        20,795
=============================  ============  ============

3 Why the plan's 150 ps is still missed
========================================

The delay step is one buffer, about 0.15 ns at the slow corner, so the
balance stops with branches up to half a step below its floor. On the
trial route the partition ends at 0.155 ns. Below that the extracted
arrivals differ from the trial route's by a regional pattern that global
routing does not model: 0.02 to 0.03 ns later in the band under the banks
and up to 0.046 ns earlier beside the bank channel (standard deviation
0.020 ns over all flops). A trial tried to size tree buffers one step at a
time in place of a second buffer. On the trial route it left the spread at
0.162 ns and raised the latest flop from round to round, because every
size change also moved the sibling branches, and it was taken out again.

At the top the trial route does not follow the routed spine. Its arrivals
had the east end late by about 0.08 ns, the balance gave the western
branches one buffer (0.15 ns), and the routed top has the west end late
instead. The last round's arrivals follow the extracted ones with a
correlation of only 0.12. The partition pins are spread by 0.150 ns at the
slow corner, because each buffer moves the slow corner about twice as far
as the fast one and the aim stops as soon as either corner is 0.05 ns late.

Both levels keep setup and hold closed at both corners, and the partitions'
mean flop lies within 0.150 ns of the top's at both corners (the
``clock-tree`` check passes). Sign-off's ``clocks`` and ``slack`` checks
were run on both routed levels (section 4).

4 Sign-off checks
=================

Sign-off's ``clocks`` and ``slack`` checks were run on the routed levels
of this run (``signoff run ... --only clocks,slack``, one folder a level
under the build folder). The table below gives their figures against run
signoff-3, with the number of items in brackets.

==================  ===========  ===========  ===========  ===========
Figure              lsf_part,    lsf_part,    lsf_top,     lsf_top,
                    signoff-3    clock-3      signoff-3    clock-3
==================  ===========  ===========  ===========  ===========
``clocks``          pass         pass (15)    pass         pass (24)
``slack``           pass         pass (60)    pass         pass (69)
Setup slack (ns)    +0.192       +0.174       +0.500       +0.478
Hold slack (ns)     +0.108       +0.110       +0.089       +0.064
==================  ===========  ===========  ===========  ===========

The top's slack check times the partitions by their views. Flat timing of
the top with the four partition netlists gives +0.461 ns setup at the slow
corner and +0.097 ns hold at the fast one in the functional mode (the
``flat-timing`` check passes in every mode). The final netlists of both
levels were proved equal to the RTL (``make LEVEL-equiv``), and the CI
slack and route checks pass. The other sign-off checks and the simulations
on the final netlists were not run on this build.

5 Outcome
=========

The partition's part of this run is kept. The top's part (tree wires
capped at 500 um, the balance on a trial route and the partition pins aimed
on it) is not. It left the spread of the top's flops at 0.237 ns at the
slow corner, spread the partition pins by 0.150 ns, widened the partition
flops' spread in the flat design from 0.279 to 0.371 ns and cut the top's
hold slack at sign-off from +0.089 to +0.064 ns. The top's clock tree
stage is therefore that of run route-2, on the partition views of this
build.
