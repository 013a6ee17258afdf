=====================================================
Run release-3: release 1.1 with flat timing closed
=====================================================

Run release-3 cloned commit 36c71d9 into an empty folder with an empty build
folder and built both levels to GDS with 8 threads (6 for the top). The
checkout was then brought to commit 76a2b49, which changed only the
partition testbench, the unit benches and documents. Record runs of
sign-off on that build (``--only placement,routing,slack`` and, once the
partition's whole run had passed, ``--only power``) renewed the top's rows
of ``signoff.csv``, committed as fd39197. The partition's rows stayed as
they were, since its final DEF and timing views are identical to those of
run release-2. ``make signoff`` ran on fd39197 from 22:47 to 00:00 and
passed all 10 steps. ``signoff run --release`` ran at both levels on the
same build, each in a folder of its own, then ``make handoff check-handoff``
and ``signoff lock``. CI (``.ci/run``) passed on a clean clone of commit
fd39197 with an empty HOME (8 steps, 0 failed, 26 minutes).

1 Results
=========

The table below gives the main figures of runs release-2 and release-3.
The partition is the same layout in both.

============================  ==============  ==============  ==============
Figure                        lsf_part        lsf_top,        lsf_top,
                                              release-2       release-3
============================  ==============  ==============  ==============
Sign-off verdict              PASS (30)       PASS (31)       PASS (31)
``--release`` verdict         PASS            PASS            PASS
Power at the workload         20.09 mW        105.83 mW       105.66 mW
Clock group                   5.05 mW         3.79 mW         3.79 mW
Setup slack, slow             +0.217 ns       +0.210 ns       +0.355 ns
Hold slack, fast              +0.094 ns       +0.069 ns       +0.069 ns
Setup slack with fill, slow   +0.087 ns       +0.172 ns       +0.189 ns
Hold slack with fill, fast    +0.100 ns       +0.101 ns       +0.074 ns
Flat setup, slow              none            -0.096 ns       +0.215 ns
Flat hold, fast               none            +0.069 ns       +0.069 ns
Static drop VDD / VSS         0.019/0.015%    0.260/0.253%    0.259/0.252%
Cells, synthesized            26,020          13,984          13,984
Cells, final                  34,308          19,917          19,454
Cell area, final (um2)        658,197         414,656         409,127
Spread of flop arrivals       0.331 ns        0.303 ns        0.303 ns
============================  ==============  ==============  ==============

The goals of 22.4 mW and 114.0 mW pass, and so do the die-area goals, the
record and every locked limit. Coverage (100% and 99.48% of the partition's
lines and branches, 99.17% and 98.84% at the top) and the mutant figures
(27 of 30 and 18 of 20 in the partition, 27 of 30 and 19 of 20 at the top)
are those of release-2. Every own check passed: scan shift (every chain,
also with every gate's own enable tied low), the four-state reset check,
memory BIST on the final netlists, flat timing, the clock-tree offset, the
floorplan figures, the supply figures and timing with fill. The summed drop
at 1.25 times the workload is 0.347% (VDD) and 0.334% (VSS), and current
density is at most 31.3% of the DC limit on wires (top Metal1) and 8.1% on
vias. The taps carry 11.65 to 23.20 mA at the workload. The hand-off check timed
the top's views afresh and matched sign-off's slack in all six mode and
corner runs within 0.1 ps. Its first attempt found no slack run of its own
(``build/so-slack-top``) and failed, as it must. It passed against the
whole sign-off run (``HANDOFF_SIGNOFF=build/signoff/lsf_top``).
Excerpts are in ``signoff_lsf_part.txt``, ``signoff_lsf_top.txt``,
``release_signoff.txt``, ``own_checks.txt`` and ``power_figures.txt``.

2 Flat timing
=============

The top's repair on extracted wires no longer pads ends that meet the hold
margin (run hold-1), so the 250 delay cells on the ``out_data`` paths and
the 8 on ``scan_out`` are gone. Flat timing passes in every mode.

::

   Worst slack (ns)                        0.215      0.069
   Total negative slack (ns)               0.000      0.000
   Worst slack to spine from u_part2       0.973      1.158

The worst flat setup paths lie inside the partitions, as in the
partition's own sign-off. The top's setup slack alone rose from +0.210 to
+0.355 ns, and its power fell by 0.17 mW with the 463 hold cells that the
repair no longer inserts.

3 Incident in the build
=======================

The ``flat-timing`` and ``clock-tree`` steps of ``make signoff`` each
synthesized the top again and ran its layout stages up to the final
database, although no source had changed. Synthesis gave the same netlist,
and the final DEF came out byte for byte the same. Its hash, and those of
the synthesized netlist and the GDS, equal the hashes that the top's
sign-off and ``--release`` runs recorded for their inputs. The final DEF
was then newer than the GDS streamed from it, so the GDS and its stream
were given a newer time by hand, after the DEF's hash had been checked, so
that no later step would write the GDS while the ``--release`` run read it.
The hand-off ran with ``make -o`` on both levels' final databases,
parasitics, GDS and netlists. Its second call still ran the top's stages
from the floorplan to detailed routing again, and left the final database,
DEF and GDS as they were, with the hashes above.

A trace of make's decisions on a copy of the build showed the top's
synthesized netlist remade on the path from the hand-off through the fill
extraction of the routed stage, although its key was older than the
netlist, while the same target asked for alone was not remade. The cause
was not found. Two make sessions side by side could also take a
half-written synthesis key for a change, and the Makefile now hashes into
a file of each session (commit cacd294), but no other session ran during
these steps, so that race was not the cause here.

4 Not run or open
=================

* The spread of clock arrivals within each level stays over the plan's
  150 ps (``signoff/pending``).
* The kit's extra DRC rules are left out at both levels, as at release 1.0.
* Timing with fill grounds the fill, which bounds floating fill from above.
* The hold cells that the partition's repair pads at ends meeting the
  margin were not examined.
* The layout pictures were made from this build after the run.
