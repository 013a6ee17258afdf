===========================================
Run grid-1: Metal5 in the top level's spine
===========================================

The layer plan gives the top its grid on Metal5, TopMetal1 and TopMetal2,
but the routed top has Metal5 straps only over the log tables, and the
spine's rails reach TopMetal1 through one via stack at each crossing with a
TopMetal1 strap of their own net. Run grid-1 measured the currents of those
stacks and the spine's Metal5 use on the routed top of commit 0103061,
whose DEF is byte-identical to that of the last whole sign-off run, and
tried a pair of spine straps. The spine keeps no Metal5 straps, and the
reasons now stand in section 6 of the implementation notes.

1 What was run
==============

Both levels were rebuilt from their sources with ``make THREADS=4
lsf_part-views lsf_top-final``, with the same slack as run route-2. The
top's drop and segment currents come from ``signoff run
signoff/lsf_top.toml --only power,ir`` in a folder of its own for each
layout, the partition's from ``--only power,ir`` into
``build/signoff/lsf_part``, and the figures from ``make power-figures``
with ``POWER_TOP_SIGNOFF`` set to each folder. The ``power-figures`` check
now lists the spine's via stacks and its routed Metal5 against the free
tracks.

The sign-off command counts a partition's power only from a whole passing
run of the partition, which this run did not make. Both top analyses of
this run therefore carry the top's own 30.1 mW and leave out the
partitions' 110 mW. That current enters at the partitions' own TopMetal1
pins and passes none of the spine's stacks. The whole sign-off analysis of
the same layout, with the partitions counted, gives the heaviest stack at
0.233 mA against 0.223 mA here, and the top's drop at 0.402% (VDD) and
0.300% (VSS) at 1.25 times the workload power.

2 Cause
=======

The spine is fed from the channel's TopMetal1 straps, which reach the north
and south ring sides, and from the TopMetal2 straps, which reach the east
and west sides. The heaviest stack therefore lies at the channel's north
mouth, under the tap at the middle of the north edge, and carries nearly
three times the current of any other. The lines below are from the figures of
the whole sign-off analysis.

.. code-block:: text

   Net           Centre (um)     Stack                Via1                Via2                Via3                Via4             TopVia1
   VDD      (1727.4, 1478.0)  0.233 mA  0.0233   5.8%  10  0.0233   5.8%  10  0.0233   5.8%  10  0.0233   5.8%  10  0.0582   4.2%   4
   VSS      (2438.5, 1368.4)  0.084 mA  0.0084   2.1%  10  0.0084   2.1%  10  0.0084   2.1%  10  0.0084   2.1%  10  0.0211   1.5%   4
   VDD      (1749.7, 1478.0)  0.075 mA  0.0075   1.9%  10  0.0075   1.9%  10  0.0075   1.9%  10  0.0075   1.9%  10  0.0188   1.3%   4

   Tracks across the spine          946 (396.90 um)
   Usage of the track length        23.1%
   Fullest gcell column             411 wires on 796 free tracks at x = 1947.6 um
   Fullest gcell                    13 wires on 14 free tracks at (1947.6, 1177.2) um

Every cell of the top sees at least 0.74 mV of VDD drop against 3.86 mV at
the worst, so about 3.1 mV arises within the spine. A VDD rail carries
about 0.14 uA/um and drops some 24 uV over the 32.8 um to its nearest
stack. At the LEF's 20 ohm a cut on Via1 to Via4 and 4 ohm on TopVia1 a
stack is about 9 ohm, so the average stack (12 uA at the workload) drops
about 0.1 mV and the heaviest (0.19 mA) about 1.7 mV, eight ninths of it in
Via1 to Via4. The worst cells lie in the middle of the spine, away from
the heaviest stack, so the larger part of their drop lies in the spine's
TopMetal1 and TopMetal2 straps.

Metal5 runs along the rails. A via from Metal1 to Metal5 between two
TopMetal1 straps would block Metal2 to Metal4 across the rail, so a Metal5
strap can join a rail only at its existing stacks, above Via4, and the
rails' current still climbs Via1 to Via4.

3 Trial
=======

The trial added a VDD strap and a VSS strap of 2 um every 30.24 um, the VDD
strap centred on a VDD rail and the VSS strap on the VSS rail 3.78 um above
it, so that neither crosses a stack of the other net. Each was joined to
the TopMetal1 straps it crosses. Put into the core grid, such straps made
the grid generator ask for a Metal5 connection on every rail and stop on
the bands between them, so the trial built them as a second core grid of
Metal5 and TopMetal1 straps. The top was rebuilt from the floorplan through
the final stage and analysed as above. The change was then taken out, and
the rebuilt top matched the earlier DEF again.

The table below compares the two layouts at 1.25 times the top's own
power. Shares are of the technology LEF's DC limit.

=====================================  ======================  ======================
Figure                                 As built                Trial with straps
=====================================  ======================  ======================
Drop at the workload, VDD              3.16 mV (0.263%)        3.01 mV (0.251%)
Drop at the workload, VSS              2.37 mV (0.197%)        2.34 mV (0.195%)
Worst Metal1                           27.1%                   20.8%
Worst Via1 to Via4                     5.6%                    4.2%
Worst Metal4                           3.1%                    3.0%
Worst Metal5                           4.0%, log tables        18.8%, (1738.5, 1485.5)
Worst TopVia1                          5.2%, log tables        22.1%, (1727.4, 1485.5)
Worst TopMetal1                        6.6%                    6.6%
Worst TopVia2                          3.4%                    3.5%
Worst TopMetal2                        1.7%                    1.7%
Heaviest rail stack, Via1 per cut      0.0223 mA (5.6%)        0.0168 mA (4.2%)
Heaviest stack near any other tap      2.1%                    3.8%
Metal5 routed in the spine             727,973 um (23.1%)      701,658 um (22.3%)
Free tracks, fullest gcell column      796 of 946              650 of 946
Gcells with Metal5 at capacity         0 of 25,928             129 of 25,928
Global route overflow, gcell edges     85 (Metal3 38)          232 (Metal3 155)
Global route, Metal5 resources         537,808                 484,627
Setup slack at global route, unfixed   +0.496 ns               +0.433 ns
Router markers, route and ECO          0 and 0                 10 and 10
Setup and hold slack after the ECO     +0.529 and +0.101 ns    +0.507 and +0.100 ns
=====================================  ======================  ======================

The straps took the current of the stack at the channel's mouth into the
strap above it, whose TopVia1 array then carried 1.24 mA at 1.25 times
the workload power:

.. code-block:: text

   Metal5     2 mA/um         18.8% VDD    0.752 mA      2.00 um       (1738.5, 1485.5)      0      2381
   TopVia1    1.4 mA/cut      22.1% VDD    1.236 mA     4.0 cuts       (1727.4, 1485.5)      0      4546

The ten router markers were cut shorts and minimum-cut faults of VSS on
TopVia1 at x = 2939 and 3382 um, where the spine straps meet the log
tables' own grid.

4 Decision
==========

The straps gained 0.15 mV of drop, where the top uses 0.32% of its share
of 1.0%, and they moved the heaviest current from stacks at 5.6% of their
limit into one TopVia1 array at 22.1%. For that they took 18% of the free
Metal5 tracks of the fullest column, nearly tripled the global route's
overflow and cost 22 ps of setup. The spine keeps no Metal5 straps, and the
grid is closed against the plan's power section.

5 Not run or not checked
========================

* No whole sign-off run was made, so the partitions' power is missing from
  both top analyses of this run (section 1).
* The trial was not taken to GDS. Its ten router markers were not repaired,
  and DRC (the kit's Metal5 density rule among them), LVS, antennas and
  sign-off timing were not run on it.
* One strap pitch and width was tried. A denser set would take more
  tracks, and none is needed against the limits.
* The router reports its Metal5 use for the whole die only. The gcell and
  column figures come from the routed DEF of the final stage.
