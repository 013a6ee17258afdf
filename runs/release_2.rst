================================================
Run release-2: release 1.1 from a clean checkout
================================================

Run release-2 cloned commit f8e9d45 into an empty folder with an empty build
folder and built both levels to GDS with 8 threads (6 for the top). Record
runs of sign-off on that build renewed ``signoff.csv`` (commits 3b70a56 and
ee796f9, the top's power once the partition's whole run had passed). The
checkout was then brought to ee796f9, which changed only records and
documents, and ``make signoff`` ran on it. ``signoff run --release`` ran at
both levels on the same build, each in a folder of its own, then ``make
handoff check-handoff`` and ``signoff lock``. CI (``.ci/run``) passed on a
clean clone of commit 3b70a56 with an empty HOME (8 steps, 0 failed).
``make signoff`` ran from 17:57 to 19:45.

1 Results
=========

The table below gives the main figures of both releases.

============================  ==============  ==============  ==============  ==============
Figure                        lsf_part 1.0    lsf_part 1.1    lsf_top 1.0     lsf_top 1.1
============================  ==============  ==============  ==============  ==============
Sign-off verdict              PASS (30)       PASS (30)       PASS (31)       PASS (31)
``--release`` verdict         PASS            PASS            PASS            PASS
Power at the workload         28.02 mW        20.09 mW        142.33 mW       105.83 mW
Clock group                   8.46 mW         5.05 mW         6.29 mW         3.79 mW
Setup slack, slow             +0.067 ns       +0.217 ns       +0.484 ns       +0.210 ns
Hold slack, fast              +0.103 ns       +0.094 ns       +0.095 ns       +0.069 ns
Setup slack with fill, slow   -0.260 ns       +0.087 ns       +0.141 ns       +0.172 ns
Static drop VDD / VSS         0.034/0.021%    0.019/0.015%    0.318/0.223%    0.260/0.253%
Coverage, lines / branches    100/99.5%       100/99.5%       99.2/98.9%      99.2/98.8%
Mutants, all / control        27/30, 17/20    27/30, 18/20    27/30, 19/20    27/30, 19/20
Cells, synthesized            27,478          26,020          14,265          13,984
Cell area, final (um2)        676,070         658,197         425,422         414,656
Spread of flop arrivals       0.236 ns        0.331 ns        0.219 ns        0.303 ns
============================  ==============  ==============  ==============  ==============

The goals of 22.4 mW and 114.0 mW pass, and so do the die-area goals, the
record and every locked limit. Of the own checks, scan shift (every chain,
also with every gate's own enable tied low), the four-state reset check,
memory BIST on the final netlists, the clock-tree offset, the floorplan
figures, the supply figures and timing with fill passed. The summed drop at
1.25 times the workload is 0.348% (VDD) and 0.334% (VSS), and current
density is at most 31.3% of the DC limit on wires (top Metal1) and 8.1% on
vias. Excerpts are in ``signoff_lsf_part.txt``, ``signoff_lsf_top.txt``,
``release_signoff.txt``, ``own_checks.txt``, ``power_figures.txt`` and
``power_breakdown_release_2.txt``. The hand-off check timed the top's
views afresh and matched sign-off's slack in all six mode and corner runs
within 0.1 ps.

2 Flat timing
=============

Flat timing failed at the slow corner in the functional and BIST modes. The
report lines below give the worst path and the partition boundaries.

::

   Worst slack (ns)                       -0.096      0.263
   Total negative slack (ns)              -1.336      0.000
   Worst slack to spine from u_part2      -0.023      1.158
   Startpoint: u_link_tx.out_data[29]$_DFF_PN0_
   Endpoint: out_data[29] (output port clocked by clk)
                        4.337   12.149   clock network delay (propagated)
                        0.119   12.019   clock reconvergence pessimism
                                12.019 ^ u_part1/u_view_buffer.previous_store[971]$_DFF_P_/CLK

The output budget counts from the register nearest the mean clock arrival.
With the partitions' netlists in, that register lies in a partition, whose
clock path leaves the launching register's early, so only 0.119 ns of
reconvergence credit remains. Sign-off of the top alone picks one of the
top's registers and passes at +0.210 ns. The top's flops also spread over
0.303 ns with the new tree, against 0.219 ns in release 1.0, and the paths
from ``u_part2`` into the spine miss by 0.023 ns. The output paths carry
about 2.3 ns of delay cells from hold repair. No repair was run before the release, and the miss is listed in
``signoff/pending``.

3 Incident in the build
=======================

A ``make handoff`` started while the top's sign-off ran rebuilt the top
from synthesis up to its repair stage, and was stopped. The rebuilt repair
stage had the same netlist and the same placement (fillers aside) as the
final layout that sign-off was reading. The times of the rewritten stage
files were set back, so that the following steps read the signed-off layout.
The flat-timing step and the later ``make handoff`` rebuilt the top once
more, and synthesis gave the same 13,992 cells and area each time. After
the last rebuild, the components and routed nets of the top's final DEF
were compared with the copy in sign-off's folder and are identical. The
cause of the rebuild, a new make session that finds the top's netlist out of
date although its key is unchanged, was not found.

4 Not run or open
=================

* Flat timing (section 2) and the spread of clock arrivals are open
  (``signoff/pending``).
* The kit's extra DRC rules are left out at both levels, as at release 1.0.
* Timing with fill grounds the fill, which bounds floating fill from above.
* The layout pictures were made from this build after the run.
