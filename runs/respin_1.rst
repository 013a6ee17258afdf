==========================================================
Run respin-1: SAT_COUNT in the RTL, built with 1.2 scripts
==========================================================

Release 1.3 takes SAT_COUNT from the ECO patch into the RTL, bench, cases
and model, and the ECO level leaves the build. Run respin-1 built both levels
from those sources with the layout scripts of release 1.2 (commit 6c640d4,
8 threads, empty build folder) and ran one ``make signoff`` on the result. It
is the "before" of the clock structure of release 1.3 (runs clock-7 and
clock-top-1).

1 Result
========

The partition is the same layout as in release 1.2, since its RTL did not
change. The top is laid out again from its new synthesis (14,062 cells, as
the ECO's patched synthesis). All own checks of ``make signoff`` passed, and
both sign-off runs failed only on figures that belong to release 1.3.

.. code-block:: text

   == signoff-lsf_part
   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL lsf_part (not signed off): 29 passed; failed: goals
   == signoff-lsf_top
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
   FAIL  record       18 of 20 items passed, 0 s
   SIGNOFF FAIL lsf_top (not signed off): 28 passed; failed: levels, goals, record
   ...
   8 steps passed; failed: signoff-lsf_part signoff-lsf_top

The misses, with their causes:

* Goal ``clock_power_mw`` of the partition, 5.0510 mW against at most 5.05.
  The goal is release 1.2's figure rounded to 10 uW, and the partition is
  release 1.2's layout, so it reads the same 5.0510 mW.
* Goal ``clock_power_mw`` of the top, 3.8374 mW against at most 3.83. The
  top is placed and clocked afresh, with the count's 21 flops from the start.
* ``levels`` of the top fails because the partition's run failed.
* ``record``: the top's setup slack (+0.192 ns against +0.355 ns) and its
  excepted endpoints (2,498 against 2,454) differ from the run table, which
  holds release 1.1. They are recorded again with the release run.

Every other check passed at both levels. A file listing of every stage
output before and after the call was the same (167 files, sizes and times),
so ``make signoff`` made no stage again.

2 Figures
=========

The table below gives the figures of this build.

=========================================  ================  ================
Figure                                     lsf_part          lsf_top
=========================================  ================  ================
Setup, slow (sign-off)                     +0.217 ns         +0.192 ns
Hold, fast (sign-off)                      +0.094 ns         +0.100 ns
Power at the workload                      20.09 mW          105.74 mW in all
Clock power (sign-off's clock group)       5.05 mW           3.84 mW
Cells synthesized, placed                  26,020, 34,308    14,062, 19,740
Static drop at the workload                0.019%            0.270%
Mutants, all and control                   27/30, 18/20      27/30, 19/20
=========================================  ================  ================

The drop summed over both levels at 1.25 times the workload is 0.361% on
VDD and 0.346% on VSS. Flat timing in every mode gives +0.191 ns of setup
and +0.052 ns of hold slack.

3 Clock figures
===============

The clock-tree check of release 1.3 (verification plan, section 9.1) was run
on the same build after the merge of the check (commit 06e496d), as the
"before" of the clock work. It fails, as expected:

.. code-block:: text

   FAIL: flop_spread lsf_part slow 0.331 against <=0.150
   FAIL: insertion lsf_part slow 3.043 against <3.040
   FAIL: flop_spread lsf_top slow 0.274 against <=0.150
   FAIL: insertion lsf_top slow 4.730 against <4.680
   FAIL: mean_offset flat slow 0.065 against +-0.050
   FAIL: clk_capacitance lsf_part slow 0.542 against <=0.100
   clock tree: FAIL

The four partition pins arrive within 0.012 ns of each other at slow and
0.022 ns at fast, and the mean offset at fast is +0.022 ns. Partition flops
arrive 2.712 to 3.043 ns after the partition's pin and the top's flops 4.457
to 4.730 ns after the top's pin.
