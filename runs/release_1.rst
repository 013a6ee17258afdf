================================================
Run release-1: release 1.0 from a clean checkout
================================================

Run release-1 cloned commit 10e56cb into an empty folder with an empty build
folder and ran ``make signoff`` with 8 threads. The same build was then
signed off with ``signoff run --release`` at both levels, each in a
folder of its own, and ``make handoff check-handoff`` built the hand-off
views and timed the top's views against the sign-off run. CI (``.ci/run``)
passed on a second clean clone of the same commit with an empty HOME (8
steps, 0 failed). The whole run took from 09:18 to 12:05.

1 Results
=========

Every step of ``make signoff`` passed. The table below gives the main
figures, which equal those of the record runs on the same sources
(``signoff.csv``).

============================  ============  ============
Figure                        lsf_part      lsf_top
============================  ============  ============
Sign-off verdict              PASS (30)     PASS (31)
``--release`` verdict         PASS (30)     PASS (31)
Setup slack, slow             +0.067 ns     +0.484 ns
Hold slack, fast              +0.103 ns     +0.095 ns
Power at the workload         28.02 mW      142.33 mW
Static drop VDD / VSS         0.034/0.021%  0.318/0.223%
Coverage, lines / branches    100/99.5%     99.2/98.9%
Mutants, all / control        27/30, 17/20  27/30, 19/20
DRC (with density at top)     pass          pass
LVS                           pass          pass
Die area                      1,703,718     8,936,192 um2
============================  ============  ============

The own checks gave flat timing of +0.066 ns setup and +0.095 ns hold in the
functional mode, a clock spread of 0.236 ns (partition) and 0.219 ns (top
flops), a summed drop at 1.25 times the workload of 0.439% (VDD) and 0.304%
(VSS), and current density at most 24.4% of the DC limit on wires and
5.2% on vias. The hand-off check matched sign-off's slack in all six mode
and corner runs within 0.1 ps. Excerpts are in ``signoff_lsf_part.txt``,
``signoff_lsf_top.txt``, ``release_signoff.txt``, ``own_checks.txt``
and ``power_figures.txt``.

2 Not run or open
=================

* The spread of clock arrivals stays over the plan's 150 ps
  (``signoff/pending``).
* Sign-off times the DEF, which holds no fill, so the fill's coupling to
  signal wires is in no slack figure.
* The kit's extra DRC rules are left out at both levels, as a release of
  over 10,000 cells does.
* The layout pictures were made from the working build of the same
  sources, whose DEFs the clean run reproduced.
