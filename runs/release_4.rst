=======================================================
Run release-4: release 1.2 signed off at three levels
=======================================================

Run release-4 cloned the project into an empty folder with an empty build
folder, built both levels of release 1.1 with 8 threads at commit 0bda60c,
and the ECO level of release 1.2 at commit 37f21b6. The release 1.1 levels
came out byte for byte as in run release-3. Record runs of the ECO level
(``--only placement,routing,slack,power,frozen --record`` and ``--only
bench,size,constrained,exceptions --record``, each in a folder of its own)
wrote its rows of ``signoff.csv``, committed as 04d67d2. ``make signoff``
then ran in two make sessions side by side on that build, the release 1.1
steps from commit 87a17ee and the release 1.2 steps from commit 04d67d2.
The commits after them change documents, pictures and the rules of CI, and
none of the layout sources of any level (run rebuild-1). On the same build,
``signoff run signoff/lsf_top_eco.toml --release``, ``make handoff
check-handoff RELEASE=1.2`` and ``signoff lock`` ran. CI (``.ci/run``) passed on a clean clone of commit
32fc3d5 with an empty HOME (9 steps, 0 failed, 27 minutes), the ECO's
route, early sign-off, equivalence and router check included.

1 Results
=========

All 18 steps of ``make signoff`` passed, with SIGNOFF PASS for the
partition (30 checks), the top of release 1.1 (31) and the ECO level (32).
The table below gives the main figures of the ECO level beside those of the
top of release 1.1 from the same run. The partition is the layout of runs
release-2 and release-3.

=============================  ==============  ==============
Figure                         lsf_top         lsf_top_eco
=============================  ==============  ==============
Sign-off verdict               PASS (31)       PASS (32)
Power at the workload, in all  105.66 mW       105.80 mW
Clock group                    3.79 mW         3.83 mW
Setup slack, slow              +0.355 ns       +0.145 ns
Hold slack, fast               +0.069 ns       +0.069 ns
Setup slack with fill, slow    +0.189 ns       +0.067 ns
Hold slack with fill, fast     +0.074 ns       +0.075 ns
Flat setup, slow               +0.215 ns       +0.215 ns
Flat hold, fast                +0.069 ns       +0.069 ns
Static drop VDD / VSS, top     0.259/0.252%    0.260/0.252%
Drop at 1.25 times, summed     0.347/0.334%    0.349/0.334%
Current density, wire / via    31.3% / 8.1%    31.4% / 8.1%
Tap currents                   11.65 to 23.20  11.66 to 23.23
                               mA              mA
Cells, synthesized             13,984          14,062
Cells, placed                  19,454          19,807
Cells added, removed                           517, 189
Cells moved, resized                           0, 0
Nets rerouted                                  1,443
Scan flops, longest top chain  28,774, 1,342   28,795, 1,362
Spread of top flop arrivals    0.303 ns        0.296 ns
Coverage, lines / branches     99.2 / 98.8%    99.2 / 98.9%
Mutants caught                 27/30, 19/20    27/30, 19/20
=============================  ==============  ==============

The sign-off report of the ECO level ends as below
(``signoff_lsf_top_eco.txt``).

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 189 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lsf_top_eco: 32 passed; not applicable: rebuilt, faults

The own checks of the ECO level, each run by its ``-eco`` target on the
ECO's netlist with the 1.1 partition's, passed: scan shift through all 16
chains (28,795 flops, chain 13 at 1,362), the reset check on the patched RTL
and both netlists, memory BIST on the final netlists (signatures
0x3F6FF118 a partition and 0x91DE3D48 the tables, as in release 1.1), flat
timing in every mode at slow and fast, the clock-tree check (partition
flops against top flops within -0.023 and +0.009 ns), timing with fill and
the power figures (``own_checks_eco.txt``, ``power_figures_eco.txt``).

The hand-off check of release 1.2 found the ECO level's whole sign-off run
by its input hashes and matched it within 0.1 ps in all 6 runs
(``release_signoff.txt``). ``signoff run signoff/lsf_top_eco.toml --release`` gave SIGNOFF PASS
(32 checks), and ``signoff lock`` passed.

2 Not run or open
=================

The two make sessions of ``make signoff`` ran side by side, with the
release 1.1 and release 1.2 steps split between them, and no second
``make signoff`` was run (run rebuild-1). The fill-timing slack of the ECO
level is +0.067 ns at the slow corner, against +0.189 ns for release 1.1,
because the ECO's repair reads its wires without fill (run eco-1, section
5). The spread of clock arrivals stays listed in ``signoff/pending``.
