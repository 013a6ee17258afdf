==============================================
Run route-1: both levels routed and streamed
==============================================

Both levels were taken from their clock-tree databases through global
route, detailed route, a repair on extracted wires, fill and GDS by the
make stages ``6_1_global``, ``6_2_route``, ``6_3_eco``, ``6_final`` and
``6_final.gds``. The partition routes signals on Metal1 to Metal5 and the
top up to TopMetal1. Every stage ran with 4 threads. Timing in this record
is the flow's own, on extracted wires with nominal RC, unless it is marked
as sign-off.

1 Results
=========

The final build used the RTL of commit f66f76c, in which the sorter's side
data became a packed array. The table below gives the figures of each stage
of that build. Setup is at the slow corner and hold at the fast corner.

=======================  ===================  ===================
Figure                   lsf_part             lsf_top
=======================  ===================  ===================
Clock tree, setup, hold  +0.496, +0.100 ns    +0.265, +0.100 ns
Global route, before     -0.053, +0.008 ns    +0.424, +0.044 ns
repair (setup, hold)
Global route, repaired   +0.559, +0.089 ns    +0.480, +0.100 ns
Edges over adjusted      1,334 (none over     85 (none over the
capacity                 the full capacity)   full capacity)
Detailed route, first    19,328 markers, 0    7,318 markers, 0
iteration, last          after iteration 1    after iteration 1
Extracted, setup, hold   +0.056, +0.083 ns    +0.326, +0.063 ns
After repair on          +0.508, +0.097 ns    +0.502, +0.100 ns
extracted wires
Router markers, antenna  0, 0                 0, 0
Cells, cell area         35,262, 681,073 um2  20,432, 425,938 um2
Signal wire              2,501,597 um         2,147,903 um
Run time (s): global,    68, 154, 50, 21, 12  45, 81, 68, 51, 175
route, repair, final,
stream
=======================  ===================  ===================

The run times were taken while two sign-off runs shared the same four
cores. Alone, the partition's global and detailed route took 30 and 37 s.
Sign-off figures are in section 4.

2 Global route
==============

Metal2 keeps 65% of its tracks for pin access, Metal3 50% and the layers
above 15%. At the partition, 1,334 gcell edges end over that adjusted
capacity and none over the full one. The congestion report places them
along the spine edge below the third bank (x 400 to 800 um, y under 200 um)
and over the west end of the bank stack (tightest at 0 to 29 um, 302 to
331 um, 125% of what detailed routing fills). Detailed routing cleared every
marker in one iteration, so the adjustment was left as it is.

Before repair the partition's worst setup path was one long net (-0.053 ns)
and its worst hold path an input port (+0.008 ns at the fast corner).
Design repair buffered about 230 nets, setup repair was run to a margin of
0.35 ns and hold repair to the clock-tree stage's 0.1 ns.

Antenna diodes sit at each partition input and beside each top-level gate
that a partition output drives, since the partition's abstract carries no
antenna values. Every switching port has a buffer of its own, because sign-off
found 58 partition outputs and 3 inputs, and 5 top inputs, meeting logic
directly. Run antenna-1 later found that the abstract did carry antenna
values, and the diodes stay for the reason that its record gives.

3 Extracted timing
==================

The first detailed route of the partition read +0.025 ns on extraction
against +0.352 ns at global route. The worst path runs from the column
store's queue pointer to the window's gather registers, through small
gates that drive long nets:

::

     2    0.11    1.64    1.33    7.10 ^ _38558_/Y (sg13g2_o21ai_1)
     2    0.05    0.70    1.07    8.17 v _38563_/Y (sg13g2_a22oi_1)

Sign-off read the same layout at -0.240 ns. Two causes were found. The
platform's RC script sets every cut to 2 ohm, where the technology LEF and
sign-off's extraction use 20 ohm (4 ohm for TopVia1, 2.2 for TopVia2), so
the route stages now restore the LEF's values before estimating or
extracting. Sign-off also extracts the slow corner with more wire
capacitance than the flow's nominal rules, which costs these paths about
0.33 ns. A repair stage on the extracted wires (``eco.tcl``) therefore sizes
and buffers with a setup margin of 0.5 ns, a hold margin of 0.05 ns and 15%
under the slew and load limits, and routes only the changed nets again.
The table below gives the partition's worst setup path in each attempt, all
on the netlist before the sorter change.

===========================================  ===========  ==========
Attempt                                      Flow         Sign-off
===========================================  ===========  ==========
Global repair, no margin, LEF vias lost      +0.025 ns    not run
Global repair to 0.35 ns, LEF vias lost      +0.169 ns    -0.240 ns
LEF vias, repair on extracted wires, 0.3 ns  +0.309 ns    -0.022 ns
LEF vias, repair on extracted wires, 0.5 ns  +0.506 ns    +0.109 ns
===========================================  ===========  ==========

The third attempt also left one buffer output at 306 fF against the limit
of 300 fF, which the load margin of the last attempt cured.

4 Sign-off
==========

The partition's full sign-off ran on the final build (build/signoff/lsf_part,
with ``--record``) and ended in SIGNOFF FAIL, with 25 checks passed and
coverage, mutants and gatesim failed. All three belong to the testbench and
the top's RTL and stand in the pending list. The table below gives every
check.

=====================  =========  ===========================================
Checks                 Result     Figures and notes
=====================  =========  ===========================================
lock, design, size     pass
structure, equiv, rtl  pass       write data bits 20 to 31 listed as unread
bench, crossings       pass
placement, grid        pass
antenna, routing       pass       no router marker, open or short
macros, lvs            pass
slack, corners         pass       setup +0.192 ns, hold +0.108 ns
clocks, sdc            pass
electrical             pass
constrained            pass
exceptions             pass
parasitics, power      pass       27.5 mW at the workload
ir                     pass       0.037% worst drop (0.6)
coverage               fail       lines 82.1%, branches 69.8% (90)
gatesim                fail       link transmitter assertion at the top,
                                  from the all-ones start state
mutants                fail       46.7% caught (85), control 35% (70)
drc                    pass       main and extra rules, no marker
=====================  =========  ===========================================

An earlier full run on the build before the sorter change passed drc with
the extra rules, lvs and routing, and failed slack by 0.240 ns, which led to
the repair of section 3.

The top was checked in parts only. On its final build, slack (setup
+0.556 ns, hold +0.094 ns) and electrical passed. On the same netlist and
floorplan, one route earlier, crossings passed with the entries added in this
run for the reset into the partitions and the memory BIST status, and so did
structure, grid, antenna and placement. A full sign-off of the top was started twice and stopped each time,
once for a new netlist and once to give the partition's run the cores, so
drc, lvs, routing, power, ir and levels of the top have not run on the final
build.

5 Open
======

* The partition's timing views are still written from its clock-tree
  database, so the top is timed against the partition's estimated, not
  extracted, clock-to-output.
* The repair on extracted wires carries a fixed margin of 0.5 ns for the
  slow corner's extraction. Sign-off's own extraction at every corner in
  the flow would let that margin shrink.
* The top's full sign-off, and the strict antenna deck on the top's GDS,
  have not run.
* Coverage, mutants and the gate-level simulation from the all-ones start
  state are for the testbench and the top's RTL, and stand in the pending
  list.
