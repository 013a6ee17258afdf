=============================================
Bench, coverage and mutants of release 1.2
=============================================

Release 1.2 adds SAT_COUNT to the top. Its model, its cases and the
testbench changes are the patches ``eco/model.patch`` and
``eco/tests.patch``, applied after ``eco/rtl.patch`` by ``make eco-src``.
The new case sat_count runs after row_constants in the fifth of the twelve
runs (verification plan, section 10.1). All runs below used commit 3c9ef1c
with 4 cores, while other jobs held the machine (load average up to 40).

1 Runs
======

The table below lists the runs of ``signoff run signoff/lsf_top_eco.toml``
with their options and results.

==================================  ====================  ===========================================
Options                             Folder                Result
==================================  ====================  ===========================================
``--only lock,design,bench``        build/so-eco-bench    design and bench pass, all 12 runs; lock
                                                          N/A (no lock folder beside the worktree)
``--only coverage,mutants``         build/so-eco-mut      pass, 12 minutes 29 seconds
``--only mutants --seed 2``         build/so-eco-mut-     fail, control 13 of 20
                                    seed2
``--only mutants --seed 3``         build/so-eco-mut-     fail, all 23 of 30
                                    seed3
==================================  ====================  ===========================================

A review draw of lsf_config and lsf_top alone ran from a configuration in
the build folder, which is not part of the sign-off
(``build/so-eco-mut-config``).

2 Figures
=========

The table below compares the figures with release 1.1 (run release-3).

=========================  ==================  ==================
Figure                     Release 1.1         Release 1.2
=========================  ==================  ==================
View cycles (workload)     4,128               4,128
Worst latency (workload)   23                  23
Run 5 cycles               6,553               58,929
Simulation, all runs       23.7 s              30.1 s
Lines                      951 of 959          967 of 975
Branches                   427 of 432          433 of 438
Mutants, all               27 of 30            27 of 30
Mutants, control           19 of 20            19 of 20
=========================  ==================  ==================

The simulation time of release 1.1 is that of the same bench check on the
patched RTL before the new case (build/so-eco-base). The time depends on
the load of the machine. A repeat of the bench check into the same folder
took 18.0 s, of which the fifth run took 2.2 s.

3 Survivors
===========

The four survivors of the sign-off draw (lsf_top 10, 13, 20 and 98) are
those of release 1.1, with the reasons of the verification plan, section 7.
No mutant of that draw lies in the new logic. In the review draw, six of
the seven mutants in the new logic were caught. The one below survives.

=======  ==========================================  =============================================
Number   Mutant                                      Reason
=======  ==========================================  =============================================
14       ``sat_flag != 0`` held at 0 in              A flag is set while its value sits in the
         ``sat_busy``                                output register, so the drain is open anyway
                                                     and no port changes.
=======  ==========================================  =============================================

The spoiled copies showed that ``sat_busy`` as a whole makes no difference
at the ports either, because the drain of release 1.1 already waits for the
output queue. With the count one cycle later and ``sat_busy`` left out, a
READ at once after the last beat read 752 for 755.

4 Not checked
=============

The two extra draws miss a bar in logic of release 1.1 (seed 2: control 13
of 20, seed 3: all 23 of 30). Their survivors were not answered. The
gate-level, equivalence and layout checks of the ECO were not run here.
