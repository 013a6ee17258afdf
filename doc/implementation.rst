=================================
Jewelweed-LSF implementation
=================================

Jewelweed-LSF is laid out in IHP SG13G2 as a top level with four copies of
one hardened partition. Each level is synthesized, floorplanned, given its
power grid, scan-inserted and placed by its own scripts under ``flow/``,
driven by the Makefile. The sizes below are derived from the synthesized
netlist frozen at RTL freeze (``WIDE_SAMPLES`` = 10). The floorplan scripts
size the rows on that netlist's scan cell area (594,376 um2), so that the
outlines stay as frozen when the RTL changes, as it did for release 1.1.
All timing figures are at the slow corner (1.08 V, 125 C).

1 Partition outline
===================

The partition holds its standard cells in rows beside a stack of three
512x64 banks. Utilization counts the cell area over the core area less the
banks, their halos and the channel, and is set to 58%, the high end for
wire-bound logic. Every flop is replaced by its scan twin after the
floorplan, so the outline is sized for the scan flops. The table below
gives the derivation.

=====================================  ==================  ==================
Quantity                               Value               Source
=====================================  ==================  ==================
Synthesized cells, registers           27,481, 6,142       synthesis
Standard-cell area as synthesized      505,002 um2         synthesis
Area with scan flops                   594,376 um2         +14.6 um2 a flop
Rows at 58% utilization                1,024,786 um2       area / 0.58
Bank (RM_IHPSG13_1P_512x64)            784.48 x 191.34 um  kit LEF
Stack with halos and channel           824.48 x 774.02 um  section 2
Stack area, unavailable                638,164 um2
Core                                   1629.60 x 1020.60   rows + stack
Die (core + 7.68 and 7.56 um margins)  1644.96 x 1035.72
Utilization of the free rows           58.0%               check at placement
=====================================  ==================  ==================

The core height is not free. It is chosen so that the die of section 3,
built from two partitions side by side and two above each other around a
spine of 400 um, comes out at the 4:3 aspect ratio. The floorplan script
finds that height by bisection, rounds it up to whole rows (3.78 um) and
then sets the width from the row area.

2 Bank stack and pins
=====================

The three banks are stacked at the west edge of the partition. From the
north edge (away from the spine) the first bank faces south and the second
faces north across one shared channel of 120 um, and the third faces the
spine. The read data of the first two banks leaves through that channel to
the logic east of the stack, and the third bank's pins face the band of rows
below it. The table below gives the stack's dimensions.

=========================  ========  ======================================
Item                       Value     Reason
=========================  ========  ======================================
Halo around each bank      40 um     a 40 um channel at a 20 um halo failed
                                     global routing in the kit's notes
Shared channel             120 um    two banks' 150 pins each, with
                                     about 128 usable tracks a side
Gap, lower two banks       40 um     backs facing, straps only
Stack width                824.48    bank plus one east halo
Stack height               774.02    40 + 3 x 191.34 + 40 + 120
=========================  ========  ======================================

Rows are removed under the halos. The stack, channel included, carries a
soft placement blockage, so that global placement leaves the channel to the
banks' wires while repair can still place the buffers that the long read
nets need there. The floorplan check allows cells on at most 25% of the
channel's rows, with the banks' own registers counted apart (section 16).

Every pin of the partition lies on its spine edge (south in orientation N),
on Metal4. The ``smp_`` pins lie in the west 400 um and the ``flt_`` pins in
the east 400 um, so that data flows west to east as on the spine. The other
pins are placed freely along the same edge.

3 Die and spine
===============

The die is built from the partitions' abstract. Two partitions side by side
across a channel of 40 um set the core width, the 4:3 aspect ratio sets the
height, and what the partitions leave between the north and south rows is
the spine. The table below gives the figures.

===================================  ==========================
Item                                 Value
===================================  ==========================
Margin for ring and pins, each side  60.48 um
Core                                 3330.24 x 2468.34 um
Die                                  3451.20 x 2589.30 um (1.333)
Channel between west and east        40 um
Spine height                         396.90 um
Spine utilization as placed          38%
===================================  ==========================

``u_part0`` and ``u_part1`` lie north of the spine in orientation N,
``u_part2`` and ``u_part3`` south of it in FS, so that every partition's pin
edge faces the spine. Rows exist only in the spine, and the channel between
the partitions carries wires and straps. The four log tables form a block of
two by two at the spine's east end. The north pair faces south and the south
pair north, across a lane of about 119 um that holds the log logic, with 20 um
to the partitions' edges for their ``flt_`` wires. The block stands 50 um
west of the core's east edge, so that a strip of rows 40 um wide beside the
east pins holds the output registers (section 16). Input pins, ``clk`` and
``rst_n`` lie on the west edge within the spine, output pins on the east edge
within the spine, and the test pins on the south edge within 80 um of the
channel's mouth. The ``in_*`` and ``out_*`` pins are spread evenly in name
order over the spine's height less 10 um at each end, about 4.5 um apart on
the west edge and 5.3 um apart on the east edge.

4 Port budgets
==============

A partition port is registered inside the partition, so its path in the
partition is a buffer and a short wire. The spine's path to or from it
crosses up to about 1.7 mm of the top level. The period is therefore split
so that the top keeps 4.70 ns and the partition 3.11 ns, measured from the
mean clock arrival at each level's registers. The table below gives every
budget. The partition's budgets are its own limits and stand in its
sign-off configuration.

============================  ======  ============  ============  ===========
Ports                         Level   Mode          Input, max    Output, max
============================  ======  ============  ============  ===========
``in_*``                      top     func, mbist   3.10 ns       3.10 ns
``out_*``                     top     func, mbist   3.90 ns       3.90 ns
test pins, ``scan_*``         top     all           45% of clock  45% of clock
data ports                    top     shift         22.5 ns       22.5 ns
spine ports                   part    all           4.70 ns       4.70 ns
``scan_*``                    part    func, mbist   3.52 ns       3.52 ns
``scan_*``                    part    shift         25.0 ns       25.0 ns
============================  ======  ============  ============  ===========

The partition's scan ports get half the shift period, which is the top's
45% plus 2.5 ns for the wire from the south pins up the channel. Every
minimum delay is 0. ``rst_n`` and ``trst_n`` are asynchronous and bounded by
one period of their own clock, and each direction between ``clk`` and
``tck`` is bounded by one core period, since every such signal passes a
synchronizer or is held behind a synchronized flag. Inputs are driven by
``sg13g2_buf_4`` and outputs load 20 fF.

5 Clocking
==========

``clk`` enters at the west pin and is distributed along the spine, where it
feeds the top's registers, the log tables and the four partition clock pins.
``tck`` has its own small tree at the top. Each level's tree is built by the
tree builder with clusters of at most 8 sinks, since the kit's Liberty
limits every driver to a fanout of 8, and with no tree wire longer than
500 um. A longer trunk net moves whole branches when the router detours it
(a 1,406 um net in the partition was routed over 1,619 um and put 0.068 ns
on every path behind it).

The trees are built from their sinks for clock power. Leaves aim at a slew
of 150 ps at the slow corner (about 100 ps at the typical corner, where
sign-off's limit is 150 ps) and may span 120 um, so that a leaf buffer
drives close to 8 flops even where a gate's group is spread. The tree cells
are ``sg13g2_buf_2``, ``_4`` and ``_8`` in the partition, and
``sg13g2_buf_2`` and ``_4`` at the top, where the 555 ``sg13g2_buf_8`` of
run clock-top-2's first build took 3.1 of 5.6 mW of clock power. The
partition's root is a ``sg13g2_buf_16``, and the top's root, the root
behind each of its gates and its partition pin buffers are
``sg13g2_buf_8``. At the top, every tree cell is then resized on the clock
stage's trial route to the smallest of ``sg13g2_buf_1`` to ``_8`` that keeps
each of its loads within the slew aim at the slow corner, which shrank
1,004 cells, most of them leaves from ``sg13g2_buf_4`` to ``_2`` (run
clock-top-3). In run release-1 the
builder's default slew aim of 84 ps and clusters of 60 um gave leaves of
three flops on average and a clock power of 8.46 mW in a partition and
6.29 mW at the top. Run clock-6 has 6.11 and 4.47 mW, and runs release-2
and release-3, with the gated register groups of release 1.1, 5.05 and
3.79 mW.

In the partition the ``clk`` pin drives one ``sg13g2_buf_16`` beside it
and nothing else but the input's antenna diode, so that its slow view gives
the pin 0.023 pF. That buffer drives the tree's root and the three bank
buffers. Clock nets above the leaves are routed on Metal4 and Metal5. The
tree builder balances on wires estimated from the placement, and on the
routed partition the flops in the crowded band between the third bank and
the spine edge come out about 0.2 ns later than those in the east half,
which a trial global route does not foretell. The partition's tree is
therefore balanced in the repair on extracted wires, on the routed stage's
own extraction without fill, which is what sign-off extracts. Every branch
that starts more than 0.04 ns below a window of 0.09 ns under the latest
flop gets a delay buffer at its input where its latest flop leaves room,
sized ``sg13g2_buf_1``, ``_2`` or ``_4`` by its measured delay, which gives
steps of about 0.08 to 0.15 ns. The tree cells are held in place, and each
buffer is legalized as it is inserted and sized where it then stands, since
in the crowded band under the banks the repair's legalizer had moved
buffers measured on their loads by up to 37 um, and their nets were routed
several times as long as measured (run clock-9). The table below gives the settings of the
``clock tree`` sections of the levels' ``setup.tcl``.

==========================  ============  ====================================
Setting                     Value         Use
==========================  ============  ====================================
``clock_cluster_size``      8             sinks a leaf buffer drives
``clock_cluster_diameter``  120 um        largest span of a leaf cluster
``clock_max_slew``          0.15 ns       slew aim at the flops, slow corner
``clock_buffer_distance``   500 um        longest tree wire
``clock_min_layer``         Metal4        lowest layer above the leaves (part)
``clock_balance_window``    0.09 ns       window of the routed balance (part)
==========================  ============  ====================================

At the top ``clk`` enters at a pin on the west edge at the spine's middle
height, which the floorplan places. Five ``sg13g2_buf_8`` carry it along the
spine to the die's centre in four sections of about 415 um, with no load on
the way. From the centre one arm runs west and one east, each in two sections
of about 421 um, and each arm ends in a ``sg13g2_buf_16`` midway between a
north and a south partition clock pin, which it drives by two stubs of equal
length. The trunk is held to Metal5 and TopMetal1, so the east stubs cross
the log tables above Metal4 (``scripts/check_trunk.py`` checks the routed
DEF), and the two arms' sections are routed to matched length. Every other
``clk`` sink hangs on one of five taps at the trunk's nodes, from the centre
outwards, by the node nearest in x. Each clock gate is first moved to the
middle of its registers, and the tree builder then works only on the tap
nets and the gated nets below them. The registers and log table clock pins
of a tap that no gate drives hang on a net of their own behind one root
buffer, so that they take their delay from one chain. Among the leaves of
the gates, where they lay before, they took a chain a leaf, 279 buffers
and 0.71 mW of clock power for 180 pins (run clock-top-3). The stage reads
the partitions' mean
insertion at each corner from the ``.clock`` file beside each timing view,
and gives each tap root, each gate and each group of directly driven
registers delay buffers until the registers lie in a band of 0.1 ns at the
slow corner around the partitions' mean flop arrival, on a trial global
route (run clock-top-1). A delay buffer that drives one input is a
``sg13g2_buf_1``, which gives about 0.1 ns at the slow corner for a third
of the power of a ``sg13g2_buf_4``.

Once routed, the trunk arrives about 0.12 ns later than on the trial route,
and groups behind long clock gate outputs up to 0.13 ns later again. The
top's registers are therefore balanced a second time in the repair on
extracted wires, on the routed stage's own extraction without fill, as in
the partition. The aim at each corner is the partition pins' mean arrival
plus the view's mean insertion. The view assumes an ideal edge at the pin,
so the delay that the stub's slew adds in the partition's input buffer is
read from the view's clock-to-output arcs at the measured slew (0.044 ns at
slow for a slew of 0.075 ns). Flat timing gives the same mean within 1 ps.
Early branches get delay buffers into a window of late arrivals from
0.025 ns below to 0.045 ns above the aim, and the delay buffers are then
resized, or removed from a branch that stays late, in steps of 0.01 to
0.04 ns. The route of the nets that the new buffers split moves their
branches by up to 0.06 ns, so a stage of its own (``6_4_trim``) balances
once more on the repaired stage's extraction, mostly by resizing, which
moves no net (run clock-top-2). Both passes also try the tree builder's
cells on a branch that ends after the window at larger sizes, since a
delay buffer cannot make a branch earlier (run clock-top-3).

The plan holds the spread of flop arrivals within a level under 150 ps. The
``clock-tree`` check measures it with the plan's definition (verification
plan, section 9.1). The partition's flops spread over 0.166 ns (run
clock-9, 0.249 ns in runs clock-7 and clock-8): a few leaves under the
banks have no free site near enough for a step under 0.145 ns, and split
nets that route round the crowded rows move a few groups by up to 0.04 ns.
That spread is listed in ``signoff/pending`` with its cause. The
top's flops spread over 0.212 ns on a clean build, where the deepest gated
trees arrive after the routed balance's window, and this spread is listed
too. The partitions' flops arrive 0.012 ns before the top's at slow and
0.029 ns after them at fast in flat timing, and the top's clock power is
3.76 mW against the goal of 3.83 mW (run clock-top-3). The figures of the release build are given in
section 14. Sign-off's own clock check, which judges the
registers at the ports against their mean arrival, passes, and the slack of
every mode is positive.

A bank's read takes up to 6.9 ns of the period at the slow corner (7.81 ns in
release 1.3, 6.944 ns in release 2.0, section 15)
with the load of its capture flop, while its address and data inputs have
1 ns and more to spare. The banks are therefore clocked 1.3 ns before the
partition's registers. Placement is timed with that advance. The clock tree
stage builds it by taking the bank clock pins off the tree and giving each
bank a buffer of its own, fed from the clock input buffer ahead of the tree.
The scan shift runs ``clk`` at 50 ns.

6 Power grid
============

The partition has Metal1 rails, TopMetal1 straps that run the full height
and are its supply pins, and Metal5 straps over the banks that cross the
banks' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Metal5 runs
parallel to the rails, so the rails join the TopMetal1 straps by via
stacks. The top has a core ring on TopMetal1 and TopMetal2, TopMetal2 straps
over the whole die that join the partitions' TopMetal1 pins by vias alone,
TopMetal1 straps in the spine and channel, Metal5 straps over the log tables
and Metal1 rails. The table below gives the widths and pitches, the pitch
being that of one VDD and VSS pair.

=====================  ======  ============  ======  =========
Layer                  Level   Use           Width   Pitch
=====================  ======  ============  ======  =========
Metal1                 both    rails         0.44    3.78
Metal5                 part    over banks    2.0     30.24
TopMetal1              part    straps, pins  6.0     40.0
Metal5                 top     over tables   2.0     30.24
TopMetal1              top     spine         4.0     65.6
TopMetal2              top     whole die     10.0    30.0
TopMetal1, TopMetal2   top     core ring     20.0    spacing 5
=====================  ======  ============  ======  =========

Current enters only at the ten taps on the north and south edges. The
ring's north and south sides meet TopMetal1 only at the die's corners, and
TopMetal1 can't be drawn over the partitions, whose abstract obstructs the
layer. Each partition supply strap is therefore carried across the margin
to its own ring side on TopMetal1, with a via array under the ring (324
joins), so that every tap feeds the partitions' straps directly and through
them the TopMetal2 straps and the spine. Without the joins the VDD tap at
the middle of the north edge fed nothing and the top dropped 1.81% at
workload power (run signoff-2).

The drop limit of 2% at 1.25 times the peak workload's power is 1.6% at
that power, shared as 1.0% at the top and 0.6% in a partition, because the
drops of the levels add. The peak workload is the bench's workload run,
every sample taking the widest neighborhood at full rate. The table below
gives the figures of run signoff-3 (sign-off's own analysis at the
workload) and of the ``power-figures`` check, which scales the analysis'
segment currents by 1.25 and judges them against 70% of the technology
LEF's DC limits.

=================================  ============  ============  ===========
Figure                             lsf_part      lsf_top       Sum
=================================  ============  ============  ===========
Power at the workload              27.53 mW      140.27 mW
Drop at the workload, VDD          0.037%        0.322%        0.359%
Drop at the workload, VSS          0.029%        0.240%        0.269%
Drop at 1.25 times, VDD            0.046%        0.402%        0.448%
Drop at 1.25 times, VSS            0.037%        0.300%        0.337%
Worst wire, share of DC limit      13.6% (M1)    28.2% (M1)
Worst via, share of DC limit       1.7% (V1)     5.8% (V1-V4)
=================================  ============  ============  ===========

The spine's rails reach TopMetal1 through one via stack at every crossing
with a TopMetal1 strap of their own net, 65.6 um apart along a rail, with
ten cuts on each of Via1 to Via4 and four on TopVia1. The spine is fed from
the channel's TopMetal1 straps, which run to the north and south sides of
the ring, and from the TopMetal2 straps, which run to its east and west
sides. The heaviest stack therefore lies at the channel's north mouth,
below the tap at the middle of the north edge. Metal5 is the upper
horizontal signal layer of the spine and carries a third of the top's
signal wire (731 of 2,198 mm).

The spine has no Metal5 straps. Metal5 runs along the rails, and a via from
Metal1 to Metal5 between two TopMetal1 straps would block Metal2 to Metal4
across the rail, so a Metal5 strap could join a rail only at the stacks that
are already there. A strap over a rail of its own net cuts no stack of the
other net, but it adds only a thin path beside the TopMetal2 straps. The
table below gives the figures behind that choice at 1.25 times the
workload power, as built and in a trial with a VDD and VSS pair of 2 um
straps every 30.24 um, each over a rail of its own net (run grid-1).

=========================================  ==================  ==================
Spine figure                               As built            Trial with straps
=========================================  ==================  ==================
Heaviest stack, Via1 to Via4 (a cut)       0.0223 mA, 5.6%     0.0168 mA, 4.2%
Heaviest stack near any other tap          2.1%, Via1 to Via4  3.8%, TopVia1
Worst TopVia1 array (a cut)                0.072 mA, 5.2%      0.309 mA, 22.1%
Worst Metal5 supply segment                4.0%                18.8%
Top drop at the workload, VDD and VSS      3.16 and 2.37 mV    3.01 and 2.34 mV
Metal5 routed, share of track length       23.1%               22.3%
Free Metal5 tracks, fullest column         796 of 946          650 of 946
Gcells with Metal5 at capacity             0 of 25,928         129 of 25,928
Global route overflow, gcell edges         85                  232
Router markers after detailed routing      0                   10
Setup slack after the ECO                  +0.529 ns           +0.507 ns
=========================================  ==================  ==================

Shares are of the technology LEF's DC limit (0.4 mA a cut on Via1 to Via4,
1.4 mA on TopVia1, 2 mA/um on Metal5). As built, the worst TopVia1 array and
Metal5 segment belong to the log tables' grid. In the trial both lie at the
channel's mouth. Both analyses of run grid-1 count
the top's own 30.1 mW only, because sign-off takes a partition's power from
a whole passing run of the partition. The partitions' current enters at
their own TopMetal1 pins and does not pass the spine's stacks, and the whole
sign-off analysis with the partitions gives the same heaviest stack at
0.0233 mA a cut (5.8%).

The straps lowered the top's drop by 0.15 mV, or 0.013% of the supply, where
the top uses 0.32% of its share of 1.0%. They drew the spine's current into
the strap and the TopVia1 array at the channel's mouth, took 146 free
tracks from the fullest column, nearly tripled the overflow of global
routing and left ten router markers where they met the log tables' own
grid. Every stack is already far inside its limit, so the spine is better
served by the tracks.

The table below gives the tap currents at the workload, in mA, with the
total at 1.25 times.

=============  =====  =====  =====  =====  =====  ===============
Net            N 1/6  N 1/2  N 5/6  S 1/4  S 3/4  Total (x 1.25)
=============  =====  =====  =====  =====  =====  ===============
VDD            22.90  15.46  21.48  30.37  26.68  116.89 (146.12)
VSS            20.46  17.42  21.53  26.72  30.76  116.89 (146.11)
=============  =====  =====  =====  =====  =====  ===============

The table below gives the supply taps, each a 20 um pin on the ring's
TopMetal2 side, VDD to the west of VSS.

=======  ============================  =========================
Edge     Place along the edge          x of VDD and VSS (um)
=======  ============================  =========================
North    1/6, 1/2, 5/6                 555, 1706, 2856 (VDD)
South    1/4, 3/4                      843, 2568 (VDD)
=======  ============================  =========================

7 Scan
======

Synthesis maps every register to a plain flop, and the flow swaps each for
its scan twin after the floorplan. The kit has no plain flop with a set, so
synthesis keeps the complement in a cleared flop. After global placement
the flops of each clock are cut into chains along a serpentine through
bands of 60.48 um, and each chain runs from ``scan_in[i]`` to
``scan_out[i]``. The stitch fails when any scan flop is left off a chain.

The six falling-edge flops of ``tck`` (``tdo``, the instruction update stage
and the BIST request toggle) go at the end of their chain, after every
rising-edge flop, so no lock-up latch is needed. Such a chain shifts one
cycle short of its flop count, because the falling-edge flops pass their
data on within the cycle. A synchronizer's first stage (``meta`` in the
synchronizer, ``stage[0]`` in the reset synchronizer) never ends a chain.
The top's ``scan_in[11:0]`` and ``scan_out[11:0]`` pass through the four
partitions, three chains each. The table below gives the chains of
release 2.0, as the scan shift check reports them in run release-6.

=========  ==========  ======  ===============  ============
Level      Chains      Clock   Flops a chain    Shift cycles
=========  ==========  ======  ===============  ============
lsf_part   0 to 2      clk     2,133 to 2,134   same
lsf_top    0 to 11     clk     2,133 to 2,134   same
lsf_top    12 to 14    clk     1,494            same
lsf_top    15          tck     182              181
=========  ==========  ======  ===============  ============

``scan_en`` gets its buffer tree from design repair, within the kit's
fanout limit of 8. In release 2.0 (run release-6) it drives 6,619 sinks
through 1,085 buffers in 19 levels at the partition, and 4,762 sinks through
834 buffers in 13 levels at the top. The tree is not balanced, which the
50 ns shift period allows.

8 Flow
======

Each stage is one session that reads the database of the stage before and
writes its own database, DEF and netlist, so make restarts from the first
stage whose inputs changed. Synthesis reruns only when a hash of its sources,
script and constraints changes. The partition's abstract and its timing
models (one corner a session, from constraints without input drivers) are
written from its final database with the extracted parasitics, and the top
is built on them. The table below gives the targets.

===========================  ==============================================
Target                       Result
===========================  ==============================================
``LEVEL-synth``              ``build/LEVEL/synth.v``
``LEVEL-floorplan``          outline, macros, pins, rows and grid
``LEVEL-scan``               scan flops in place of plain flops
``LEVEL-place``              global placement, chains, repair, timing report
``LEVEL-clock``              clock tree, hold and setup repair at two corners
``LEVEL-global``             global route, repair on its parasitics
``LEVEL-route``              detailed route, its extraction and reports
``LEVEL-eco``                repair on extracted wires, changed nets routed,
                             extraction and reports
``LEVEL-final``              final checks, database, DEF and parasitics
``LEVEL-gds``                GDS merged with the kit's cells and macros,
                             then filled (``runs/density.rst``)
``lsf_part-views``           abstract and slow, typical and fast models
``LEVEL-image``              ``build/LEVEL/placed.png``
``LEVEL-early``              early sign-off on the placed DEF
``LEVEL-equiv``              final netlist proved equal to the RTL
``check-floorplan``          placed levels against sections 1 to 7 and 15
``check-floorplan-moved``    each register rule failed on a moved register
``ci``                       the continuous integration steps, with a
                             verdict line
``signoff``                  both levels to GDS, the sign-off command on
                             each and the checks of the next table
===========================  ==============================================

Every stage from the clock tree on times the slow and the fast corner in
one session. Every step, synthesis and the equivalence proof included, reads
the cells from the flow platform's Liberty (revision 0.1.3), which sign-off
and the hand-off views read too. The kit's own copy (revision 0.1.4) differs
in input capacitance ranges, footprint names and the syntax of its delay
conditions, and is read nowhere. The memories are timed by the kit's views,
because the platform has no 256x32 view, and their tables are the same as
the platform's for the 512x64 macro. Each
routed stage (detailed route, repair on extracted wires, final) writes its
database and DEF, and a step of its own extracts that DEF in OpenROAD with
the platform's nominal rules, as sign-off does. It writes ``NAME.spef`` and
a copy for each corner with the capacitance scaled by 1.12 (slow) and 0.88
(fast), resistance unchanged. A report session and the next stage read
those files. Vias carry the technology LEF's resistances (20 ohm a cut,
4 ohm for TopVia1, 2.2 ohm for TopVia2) in the extraction and in the route
stages' estimates. The constraints, with their 5% derates, are read again
once the parasitics are in, so that port budgets count from the register
that the extracted clock arrival picks, as at sign-off.

The place-and-route tool counts an output budget from the reference
register's early arrival for setup and its late one for hold, the reverse
of sign-off. The route stages therefore set each such output delay again
from the ideal edge, the setup budget less the register's late arrival at
the slow corner and the hold budget less its early arrival at the fast
corner. Fast-corner setup and slow-corner hold at the outputs then read
optimistic in the flow and are judged by sign-off alone.

The table below compares the flow's last report with sign-off's slack
check on the same databases, in ns (``runs/correlation.rst``).

=============================  ===========  ========  ========  ==========
Database                       Check        Flow      Sign-off  Difference
=============================  ===========  ========  ========  ==========
correlation-2, ``lsf_part``    setup, slow  +0.061    +0.106    -0.045
correlation-2, ``lsf_top``     setup, slow  +0.244    +0.336    -0.092
correlation-4, ``lsf_part``    setup, slow  +0.058    +0.059    -0.001
correlation-4, ``lsf_part``    hold, fast   +0.107    +0.107    0.000
correlation-4, ``lsf_top``     setup, slow  +0.556    +0.557    -0.001
correlation-4, ``lsf_top``     hold, fast   +0.090    +0.091    -0.001
=============================  ===========  ========  ========  ==========

The route stages' repair margins were set while the flow still read up to
92 ps low, and are kept. Nets that repair changes are timed on estimates
until they are routed again, and the margins cover that. The table below
gives them.

===================  ============  ===========  ================================
Stage                Setup margin  Hold margin  Reason
===================  ============  ===========  ================================
Global route         0             0.1 ns       estimates read the slow corner's
                                                long nets up to 0.9 ns fast,
                                                more than a margin covers
Repair on extracted  0.05 ns       0.05 ns      repaired nets timed on
wires, top                                      estimates until routed again
Repair on extracted  0.1 ns        0.05 ns      the partition view's minimum
wires, partition                                period is taken at a 1.9 ns
                                                clock edge, where the bank
                                                write paths lose 0.056 ns
===================  ============  ===========  ================================

Loads and slews are repaired 15% inside their limits on the extracted
wires, because the nets that repair changes are timed on estimates until
they are routed again.

The project's own checks cover what the sign-off command does not measure.
Each prints one line a chain, group, run or layer and a final PASS or FAIL
line, and fails when an input is missing or a report can't be read. The
table below gives them.

=======================  =====================================================
Target                   Check
=======================  =====================================================
``scan-shift``           shifts a marker and a pattern through all 16 chains
                         of the final netlists in the simulator, counts
                         the ``scan_en`` tree's fanout, and holds every
                         macro enable low in shift
``reset-xcheck``         four-state run of the RTL and the final netlists, in
                         which no control output is unknown after reset
``gate-mbist``           the bench's BIST run on the assembled final
                         netlists, with the accesses of all 16 SRAMs counted
``flat-timing``          the top with four partition netlists and their
                         parasitics, every mode at slow and fast
``clock-tree``           flop spread and insertion delay of each level, the
                         four partition pins' arrivals, the flat mean offset
                         and the partition ``clk`` load, against the targets
                         of release 1.3, and the nets of every macro's
                         ``A_CLK`` and ``A_BIST_CLK``, which must be one
``floorplan-figures``    utilization when sized, placed and final, and
                         channel widths
``power-figures``        current density at 1.25 times the workload power
                         against 70% of the DC limits, tap currents, and the
                         drop of both levels added
``density-figures``      density of every counted layer of both filled GDS,
                         over the die and in 800 um windows, the top held to
                         the kit's limits
=======================  =====================================================

Each check has a negative target (``scan-shift-broken``,
``scan-shift-enable-broken``, ``reset-xcheck-broken``, ``gate-mbist-fault``, ``power-figures-bad``,
``density-figures-bad``, ``clock-tree-spoiled``) that passes only when the
check fails on a spoiled copy: a chain that skips one flop, a macro
enable whose ``test_mode`` gate is tied open, an output flop
without its reset, a stuck SRAM cell, a lowered limit or an unreadable
current file, the top's GDS before fill, and delayed clock branches, an
overloaded ``clk`` pin or a BIST clock pin moved off its macro's clock net. The flat timing run was seen to fail
on a mode without constraints.

9 Results
=========

The results below come from placement and from the clock tree stage of run
place-1, with wires estimated from the placement. Placement is timed at the slow corner
with ideal clocks, the banks taken as clocked 1.3 ns early (section 5). The
clock tree stage is timed at the slow and fast corners with propagated
clocks, after setup repair and hold repair to a margin of 0.1 ns. These
figures are estimates, and section 10 gives the routed ones.

==============================  ============  ============
Figure                          lsf_part      lsf_top
==============================  ============  ============
Cells as placed                 31,654        17,574
Cell area as placed             627,675 um2   390,640 um2
Utilization of the free rows    61.2%         38.3%
Setup slack, placed             +0.559 ns     +0.473 ns
Cells after the clock tree      34,463        19,509
Setup slack, clock tree         +0.234 ns     +0.104 ns
Hold slack, clock tree          +0.100 ns     +0.100 ns
Total negative slack            0             0
Slew, load and fanout misses    0             0
Equivalence with the RTL        proved        proved
==============================  ============  ============

The bank buffers of the clock tree stage clock the banks 0.8 to 1.1 ns ahead
of the partition's registers, against the 1.3 ns that placement assumed,
and timing repair made up the difference. A trial global route of the
partition after the clock tree, with the layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above, finished with 1,682 gcell edges over
their adjusted capacity and none over the full one, at estimated slacks of
+0.04 ns (setup) and -0.02 ns (hold).

10 Routing
==========

Both levels are routed by the stages of section 8. Global routing keeps 65%
of Metal2's tracks, 50% of Metal3's and 15% of the layers above for pin
access. Routing uses the technology LEF's via resistances (20 ohm a cut, 4
ohm for TopVia1 and 2.2 ohm for TopVia2) in place of the 2 ohm that the
platform's RC script sets. Every port has a buffer of its own, and antenna
diodes sit at the partition's inputs and beside every top-level gate that a
partition output drives. Extraction read about 0.33 ns more on long nets
driven by small gates between the column store and the window than global
routing had, so a repair on the extracted wires follows detailed routing
with a setup margin of 0.5 ns. The table below gives the results of run
route-2 and the sign-off figures of run signoff-3 on it (the run table gives
the commits).

==============================  ============  ============
Figure                          lsf_part      lsf_top
==============================  ============  ============
Edges over reserved capacity    1,334         85
Edges over full capacity        0             0
Router markers, final           0             0
Antenna violations              0             0
Setup slack, extracted, repair  +0.508 ns     +0.529 ns
Hold slack, extracted, repair   +0.097 ns     +0.101 ns
Setup slack, sign-off           +0.192 ns     +0.500 ns
Hold slack, sign-off            +0.108 ns     +0.089 ns
Cells, cell area                35,262,       21,197,
                                681,073 um2   432,615 um2
Utilization, final              66.4%         42.5% (spine)
Sign-off verdict                PASS          PASS
==============================  ============  ============

Run correlation-4 rebuilt both levels with the extraction step and the
output budgets of section 8. Its figures agree with sign-off within 2 ps
(section 8), and sign-off's slack check passes every item at both levels
(+0.059 ns setup and +0.107 ns hold in the partition, +0.557 ns and
+0.091 ns at the top). The top is timed by sign-off against the
partition's views, which are written from the routed partition. Flat timing of the top with the four
partition netlists and their parasitics gives +0.508 ns setup at the slow
corner and +0.097 ns hold at the fast one in the functional mode, with
every partition port inside its budget (``runs/own_checks.txt``).

11 Die outline and RTL freeze
=============================

The RTL was frozen at commit f66f76c. Every run from route-1 to signoff-4
used that RTL. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded with it. One change has been made since, at
commit d6b1ed3: bit 3 of STATUS (``bist_running``) is reserved and reads 0,
because no READ could see it set in a run (review row V-1). It touches the
top's configuration unit only, so the partition's netlist is unchanged. The
runs from correlation-3 on use that RTL.

The die outline follows from the partition at 58% utilization of its free
rows (section 1), two partitions side by side across a channel of 40.32 um,
two above and two below a spine of 396.90 um, a margin of 60.48 um for the
ring and pins on every side, and the 4:3 aspect ratio (section 3). The
table below gives the outline that the floorplan scripts build from the
frozen RTL.

=======================  ==========================
Figure                   Value
=======================  ==========================
Partition die            1644.96 x 1035.72 um
Partition area           1,703,718 um2
Top core                 3330.24 x 2468.34 um
Die width                3451.20 um
Die height               2589.30 um
Die area                 8,936,192 um2 (8.94 mm2)
Aspect ratio             1.333
=======================  ==========================


12 Release 1.1
==============

Release 1.1 lowers the power at the peak workload with the same function,
ports, outline and limits. The register groups that hold their value are
clocked through gates of their own (specification, section 9), both trees
are built from their sinks (section 5), and the repair on extracted wires
reads the routed stage with its metal fill, drawn as a grounded net. The
partition's rows stay sized on the netlist frozen at RTL freeze, so its
outline does not move although the gated RTL synthesizes 1,458 cells
smaller. The top's repair on extracted wires delays only the ends that miss
its hold margin, because the router's padding of ends that met it put three
delay cells on every output path, and flat timing then missed setup at the
outputs (run hold-1). The table below gives the figures of run release-3
beside those of run release-1 (typical corner for power, slow corner for
setup). Run release-2 built the same partition and the padded top.

===============================  ===========  ===========
Figure                           release-1    release-3
===============================  ===========  ===========
Partition power                  28.02 mW     20.09 mW
Partition clock group            8.46 mW      5.05 mW
Top power in all                 142.33 mW    105.66 mW
Top clock group                  6.29 mW      3.79 mW
Partition setup, alone           +0.067 ns    +0.217 ns
Top setup, alone                 +0.484 ns    +0.355 ns
Partition setup with fill        -0.260 ns    +0.087 ns
Flat setup                       +0.066 ns    +0.215 ns
===============================  ===========  ===========

The breakdown of each level by cell kind and unit is in the run record of
run breakdown-1 and its section on run release-2.


13 Release 1.2
==============

Release 1.2 adds SAT_COUNT to the top (specification, section 9) as a
functional ECO on the top's routed database of release 1.1. The released
RTL, constraints and layout scripts are unchanged, so make builds the 1.1
databases of both levels exactly, and the partition, its views and its GDS
are those of release 1.1. The change stands as patches in ``eco/`` (RTL,
model, cases and testbench), which make applies to a copy under the build
folder. The ECO is a chain of layout stages in ``flow/lsf_top_eco/``, each
saving its database, from a copy of the top's 1.1 final database.

The patched top is synthesized with the top's own script and compared with
the released synthesis register by register (``scripts/eco_patch.py``).
Registers whose next-state function is unchanged keep their cells. The cones
of the 22 new registers and gates and of the 44 register inputs whose
function changed (the read multiplexer, the address decode that now takes
0x0006, and the drain, which also waits for the flags and the sum) are
copied into the database and tied to its nets, and the released gates that
then drive nothing are removed. The stages below follow.

===========  ==============================================================
Stage        Work
===========  ==============================================================
7_1_patch    New cells and nets of the edit list, 189 dead gates removed
7_2_unfill   Fill taken out where the new cells go (3,621 fill cells)
7_3_place    New cells legalized with every start cell locked
7_4_buffer   Repeaters on the new and changed nets (182), more fill out
7_5_clock    Flags and sum on two new leaves of ungated ``clk`` branches
             with free fanout, the count gate on the net of the
             configuration unit's other gates, its 14 flops on two leaves
             behind it, no leaf over 8 sinks
7_6_scan     The 21 new flops stitched into chain 13 (1,341 to 1,362 flops),
             the nearest of chains 12 to 14
7_7_route    Incremental route of the 959 new and changed nets
7_8_repair   Timing repair on the extracted wires with incremental routing
7_9_antenna  Diodes at the new boundary nets (23) and the antenna check
6_final      Fill placed again, final database, extraction and reports
===========  ==============================================================

The ECO's sign-off configuration ``lsf_top_eco`` has the limits of
``lsf_top`` and a frozen table whose start is the top's 1.1 final DEF. Ports,
pins, pin order, the outline and the placement of every start cell are kept,
and the gates that the patch replaces are listed by name. The table below
gives the figures of the record runs on the clean build of run release-4
beside those of release 1.1 (run release-3).

===============================  ===========  ===========
Figure                           release-3    release-4
===============================  ===========  ===========
Top cells, fill aside            19,454       19,807
Cells added, removed                          517, 189
Cells moved, resized                          0, 0
Nets rerouted                                 1,443
Top setup, slow                  +0.355 ns    +0.145 ns
Top hold, fast                   +0.069 ns    +0.069 ns
Top power in all                 105.66 mW    105.80 mW
Synthesized top cells            13,984       14,062
===============================  ===========  ===========

The ECO level, its patches and its scripts build from commit 04d67d2 only.
Release 1.3 takes SAT_COUNT into the RTL (section 14).


14 Release 1.3
==============

Release 1.3 has the function of release 1.2 in its RTL, bench, cases and
model, and rebuilds both levels from synthesis with the clock structure of
section 5: the partition's clock pin at the middle of its spine edge with
one input buffer, a bank branch and a balance on its routed wires, and at
the top a buffered feed, two equal arms, stubs to the partition pins and
local trees aimed at the partitions' mean flop arrival. Hold repair adds
delay only at ends that miss the margin, at both levels. Ports, outlines,
limits and the constraints are those of release 1.2.

The table below compares run respin-1, which built the same sources with
the layout scripts of release 1.2, with run release-5, the clean build of
release 1.3 on which ``make signoff`` ran. Clock figures come from the
clock-tree check (verification plan, section 9.1), slack and power from
sign-off, and cells from the final DEF.

=========================================  =================  =================
Figure                                     respin-1           release-5
=========================================  =================  =================
Spread of flop arrivals, partition, slow   0.331 ns           0.166 ns
Spread of flop arrivals, top, slow         0.274 ns           0.212 ns
Insertion to flops, partition, slow        2.71 to 3.04 ns    1.86 to 2.03 ns
Insertion to flops, top, slow              4.46 to 4.73 ns    3.14 to 3.35 ns
Partition pins' spread, slow / fast        0.012 / 0.022 ns   0.004 / 0.004 ns
Partition flops against top's, slow        +0.065 ns          -0.012 ns
Partition flops against top's, fast        +0.022 ns          +0.029 ns
Partition ``clk`` pin, slow view           0.542 pF           0.023 pF
Clock power, partition / top               5.05 / 3.84 mW     4.78 / 3.76 mW
Power at the workload, partition           20.09 mW           19.81 mW
Power at the workload, in all              105.74 mW          104.06 mW
Clock tree buffers, partition              2,704, 29,711 um2  2,411, 28,243 um2
Clock tree buffers, top                    1,203, 13,742 um2  1,589, 15,600 um2
Hold cells, partition                      1,038, 9,970 um2   176, 2,290 um2
Hold cells, top                            325, 3,692 um2     374, 4,121 um2
Setup, slow, partition / top               +0.217 / +0.192    +0.231 / +0.186
Hold, fast, partition / top                +0.094 / +0.100    +0.070 / +0.053
=========================================  =================  =================

Tree buffers are the buffers that drive a clock net, the top's trunk, tap
roots and delay chains included, with the 209 clock gates of the partition
and 77 of the top counted apart. Hold cells are the instances named
``hold*``. The top's tree has more buffers than in release 1.2, since its
registers are delayed to the partitions' mean arrival by chains of
``sg13g2_buf_1``; its clock power is still lower, because the tree cells
take the smallest size within the slew aim (run clock-top-3). The top's
hold cells rise by 49, which was not traced to its paths. The
spreads of both levels stay over the plan's 150 ps and are listed in
``signoff/pending`` with five attempts in the partition and three at the
top (runs clock-7 to clock-9, clock-top-1 to clock-top-3). Every mode and
corner, flat timing, timing with fill, drop, current density and the tap
currents are given in the record of run release-5.

15 Release 2.0 budgets
======================

Release 2.0 runs ``clk`` at 6.944 ns in ``func`` and ``mbist``, so every
register-to-register path loses 0.868 ns. The budgets below are derived
again from the kit's slow Liberty of the two memories (1.08 V, 125 C),
read at a clock and data slew of 0.107 ns and a load of 10 fF, which is one
capture flop and a short wire. The late derate is the 5% OCV of sign-off.

====================================  ============  ============
Memory figure, slow corner            512x64        256x32
====================================  ============  ============
Clock to ``A_DOUT``, table range      6.31-6.73 ns  5.02-5.44 ns
Clock to ``A_DOUT``, 10 fF            6.48 ns       5.19 ns
The same with the late derate         6.81 ns       5.45 ns
Setup of ``A_MEN`` and ``A_WEN``      0.31-0.41 ns  0.31-0.41 ns
Setup of ``A_REN``                    0.02 ns       0.02 ns
Setup of ``A_ADDR``                   -0.73 ns      -0.73 ns
Setup of ``A_DIN``                    -0.87 ns      -0.74 ns
====================================  ============  ============

The read of a 512x64 bank is captured by a partition register one period
later, so the bank clock must lead that register by at least 6.81 + 0.15
(flop setup) + 0.25 (uncertainty) - 6.944 = 0.27 ns, plus 5% of the two
clock paths below their common buffer, about 0.13 ns for the bank branch of
0.6 ns and the register tree of 1.9 ns. A lead of 0.4 ns is the least that
the read needs. The clock structure of section 5 leads by about 1.3 ns,
which leaves about 0.9 ns for the wire from ``A_DOUT`` to its capture flop
and is kept.

The same lead is taken from every bank input. From a launch register on the
partition's tree to the bank pin, the path has 6.944 - 1.3 (lead) - 0.25
(uncertainty) - 0.41 (setup of the enables) - 0.13 (derate) = 4.85 ns for
the register's clock to output and the wire. In release 1.3 the write data
ran from the access address register through the sample select to
``A_DIN`` on long wires, 17 cells, and missed by 0.586 ns with fill in run
grade-1. Every bank input therefore comes from a register of its own bank
placed beside the macro, and the write data is selected ahead of its
register, which leaves about 4 ns of the 4.85 ns unused.

The log tables have no clock lead. Their read leaves 6.944 - 5.45 - 0.15 -
0.25 = 1.09 ns, less the derate of the two clock paths, for the wire to the
capture flop and nothing else, so the interpolation moves to the stage
after the capture. Their inputs have the whole period less the enables'
setup, and are registered at the table as at the banks.

The ports lose the same 0.868 ns. Inputs (3.1 ns outside) leave 3.594 ns
and outputs (3.9 ns outside) 2.794 ns, counted from the mean clock arrival
at the top's registers. ``out_data`` used about 3.48 ns in release 1.3, so
the output registers are placed within 100 um of the east pins and drive
them with nothing between, and the input registers sit likewise beside the
west pins.

16 Interface registers
======================

At 144 MHz every input of a macro is driven by a register of its own macro,
with at most one gate by ``test_mode`` on ``A_MEN``, ``A_BIST_MEN`` and
``A_BIST_EN``, and every ``A_DOUT`` bit goes straight into a capture
register. At the top, the link transmitter's registers drive ``out_valid``,
``out_ctrl``, ``out_keep`` and ``out_data``, and the ``in_*`` inputs go
straight into registers. The place stage of each level finds these
registers by their connections, not by name, and fixes each one on the free
row site nearest its pins before global placement. Capture registers are
placed first, since their read paths have the least time, then the address
and enable registers, whose pins lie within 33 um of each other, then the
other launch registers. Within each group the registers with the most
others within a third of the reach go first. The registers are released
after the scan chains are stitched, so that repair can size them and
legalization can move them by a few sites.

Legalization after repair can still push a register past its reach. Each
such register then goes to the free site nearest the point at nine tenths
of the reach on the line from its pin, and where other cells fill every
site in reach it takes their place, and a second legalization with the
interface registers fixed moves those cells aside.

The log tables' registers are placed in the same way. In release 1.3's RTL
the interpolation followed the table's capture registers directly, and with
the registers fixed at the pins it missed by 0.39 ns after routing, so the
registers were pulled into reach after a first global placement (run
interface-1). With the retimed RTL the interpolation follows the capture by
a register stage, and the pull left 62 of the 476 table registers of
release 2.0 to the placer, up to 727 um from their pins (run reach-1). The
rules are given in the table below.

===========  ========================================  ===================  =======
Rule         Register                                  Levels               Reach
===========  ========================================  ===================  =======
launch       drives a macro input through buffers,     partition            150 um
             inverters and the ``test_mode`` gate      top                  100 um
capture      is fed by an ``A_DOUT`` bit through       partition, top       100 um
             buffers and inverters alone
output       drives an ``out_*`` port through          top                  100 um
             buffers and inverters
input        is fed by an ``in_*`` port through        top                  100 um
             buffers and inverters alone
===========  ========================================  ===================  =======

Distance is measured from the register's centre to the centre of the pin's
shape, along x plus along y. A register that serves several pins, such as
an address shared by the three banks, is placed beside the pin with the
least distance to the others and judged at the nearest of them. A pin
that feeds several registers is placed by the first of them in name order,
which stands for its single capture register, and judged by the nearest of
them. Pins that reach no register through repeaters, or that reach other
logic as well, are listed by the floorplan check and not judged.

16.1 Reach at the macros
------------------------

In release 2.0 a 512x64 bank has 86 launch registers (60 write data, one
BIST write data, two addresses of 9 bits and 7 enables) and 64 capture
registers, 150 in all. At 63.5 um2 for each ``sg13g2_sdfrbpq_1``, that is
9,525 um2. The first and second banks face each other across the shared
channel, whose nine rows between the 40 um halos are 34 um deep and
784.48 um long, so the registers of both banks fill 61% of them. The rows
begin 45 um from the pins, which leaves at most 55 um along the edge for a
register within 100 um. Each bank's 18 address and 7 enable registers have
their pins within 33 um at the middle of its edge, and the two banks' sets
lie opposite each other, so 50 registers of 16.8 um share the middle of
nine rows with the capture registers of the bits beside them. With the
capture registers placed first, the address and enable registers then fill
the middle to 100 um, and the write-data registers of bits 30 to 33 lie up
to 147 um from their pins. The launch paths into a bank have about 4 ns to
spare (section 15), so the partition's launch registers have a reach of
150 um, and the capture registers, whose read has 0.9 ns for its wire,
keep 100 um. A 256x32 log table has 87 launch and 32 capture registers
(7,560 um2). The two tables of each column face each other across the lane
of 119 um with 10 um halos, so their registers fill 37% of the lane's rows
under their pins, and the reach of 100 um holds with a wide margin.

16.2 Reach at the ports
-----------------------

The ports' reach of 100 um is the specification's. Rows begin 60.48 um inside
the die edge, so a register's centre lies at least 68.9 um from its pin, and
31 um is left across and along the edge. The link pins are therefore spread
over the spine's height (section 3), so that each pin has at least one row
of its own (4.5 um apart on the west edge, 5.3 um on the east, against a row
height of 3.78 um) and its register sits in the first column of sites. On
the east edge the log tables stand back from the core edge to leave a strip
of 40 um of rows, where they used to leave less than one register's width.

16.3 Channel share
------------------

The channel's share of 25% (section 2) counts every cell except the banks'
own registers, because the channel is the only place beside the first two
banks' pins. The check reports both figures.

16.4 Check
----------

The floorplan check (``make check-floorplan``) traces the same rules on the
placed DEF and fails where a register lies beyond its reach or where a rule
finds no register at all. ``make check-floorplan-moved`` takes the worst
register of each rule at each level, moves it 300 um east in a copy of the
placed DEF, and passes only if the check then fails that rule.

16.5 Results
------------

With the RTL of release 1.3, the rules find the registers given in the
table below (run interface-1). The banks' write data, BIST write data and
BIST enables, and the tables' addresses, BIST write data and enables, still
pass through logic, so those pins have no register of their own and are not
judged. The banks' addresses and enables and the tables' write data come
from registers shared by the three banks or by the four tables, and each
such register is judged at its nearest pin.

==========  =======  ======  ==============  =======================
Level       Rule     Found   Worst distance  Pins without a register
==========  =======  ======  ==============  =======================
partition   launch   24      90.7 um         393
partition   capture  192     74.0 um
top         launch   44      87.4 um         184 at the tables
top         capture  128     93.6 um
top         output   70      72.1 um         6 at the ports
top         input    76      73.0 um
==========  =======  ======  ==============  =======================

Before the rules, 185 of the partition's capture registers lay beyond
100 um, up to 1.22 mm, and every port register of the top, up to 2.71 mm.
The partition's slack after detailed routing rose from -0.560 to -0.279 ns,
and the top's after the clock tree from -0.478 to -0.004 ns, while the top's
after detailed routing fell from -0.087 to -0.110 ns.

With the RTL of release 2.0, the rules of release 2.0 find the registers in
the table below (run reach-1). Before the order, the restore step and the
partition's launch reach, and with the tables' pull, the same build left
10 of the partition's launch registers beyond 100 um (up to 128 um), 20
launch and 19 capture registers of the tables (up to 727 um) and 6 output
registers (up to 110 um).

==========  =======  ======  ==============  =======================
Level       Rule     Found   Worst distance  Pins without a register
==========  =======  ======  ==============  =======================
partition   launch   258     147.2 um        12
partition   capture  192     85.4 um
top         launch   348     72.6 um         0 at the tables
top         capture  128     30.3 um
top         output   70      75.5 um         6 at the ports
top         input    76      74.1 um
==========  =======  ======  ==============  =======================

The 12 pins of the partition are ``A_DIN[63:60]`` of each bank, which are
tied low. The 6 pins at the ports are ``in_ctrl``, ``in_valid`` and four
``in_data`` bits, which the check lists without a register of their own, as
in run interface-1.

17 Release 2.0
==============

Release 2.0 runs ``clk`` at 6.944 ns in ``func`` and ``mbist`` with the
registered macro interfaces of section 16, the log tables' capture ahead of
the interpolation and the link's pin registers. The outline, partition
outline, macro placement, power grid, taps and clock structure are those of
release 1.3. The link pins are spread over the spine's height and the log
tables stand 30 um further west (section 16.2). The top's repair on
extracted wires keeps a setup margin of 0.25 ns, which covers the fill's
cost of up to 0.22 ns on paths that the trim stage times without it (run
reach-1).

The table below compares run release-5 (release 1.3, 128 MHz) with run
release-6, the clean build of release 2.0 on which ``make signoff`` ran.
Clock figures come from the clock-tree check (verification plan, section
9.1), slack and power from sign-off, and cells from the final DEF.

=========================================  =================  =================
Figure                                     release-5          release-6
=========================================  =================  =================
Clock period in func and mbist             7.8125 ns          6.944 ns
Setup, slow, partition / top               +0.231 / +0.186    +0.154 / +0.196
Hold, fast, partition / top                +0.070 / +0.053    +0.057 / +0.071
Setup with fill, partition / top           +0.114 / +0.021    +0.048 / +0.041
Spread of flop arrivals, partition, slow   0.166 ns           0.196 ns
Spread of flop arrivals, top, slow         0.212 ns           0.203 ns
Insertion to flops, partition, slow        1.86 to 2.03 ns    1.85 to 2.05 ns
Insertion to flops, top, slow              3.14 to 3.35 ns    3.07 to 3.27 ns
Clock power, partition / top               4.78 / 3.76 mW     5.58 / 4.55 mW
Power at the workload, partition           19.81 mW           21.84 mW
Power at the workload, in all              104.06 mW          114.59 mW
Flops, partition / top's own               6,142 / 4,045      6,400 / 4,482
Clock tree buffers, partition              2,411, 28,243 um2  2,050, 25,164 um2
Clock tree buffers, top                    1,589, 15,600 um2  1,723, 16,551 um2
Hold cells, partition                      176, 2,290 um2     266, 3,210 um2
Hold cells, top                            374, 4,121 um2     773, 9,453 um2
=========================================  =================  =================

The power goals of release 2.0 (22.9, 120.5, 6.0 and 5.2 mW) are met. The
top's hold cells double, mostly at the log tables' inputs, whose registers
now stand beside the pins, and at the link's input pin registers, which
take their ports against a clock that arrives 3.2 ns after the pin. Every
mode and corner, flat timing, drop, current density and the tap currents
are given in the record of run release-6.
