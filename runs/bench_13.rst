=============================================
Bench, coverage and mutants of release 1.3
=============================================

Release 1.3 holds SAT_COUNT in the RTL (``lsf_config``: ``sat_flag``,
``sat_sum`` and ``sat_count``). The new case sat_carry reads the count
after every carry of its adder, and runs after registers in the twelfth
run (verification plan, section 10.4). The runs before the case used
commit 6c640d4 and the others commit 5cc3ad1, on 1 to 4 cores with other
jobs on the machine.

1 Runs
======

The table below lists the runs of ``signoff run`` with their options and
results. The top's checks (``lsf_top.toml``) were design, bench, coverage
and mutants, or the bench alone, and the partition's (``lsf_part.toml``)
design, bench, coverage and mutants.

========================  ========  =====  ======================  =========================================
Folder                    Level     Cores  Checks                  Result
========================  ========  =====  ======================  =========================================
build/so-bench            lsf_top   4      bench, before the case  pass, 12 runs, 23.1 s of simulation
build/so-mut-top-base     lsf_top   3      all four, before the    pass, 27 of 30 and 19 of 20, 13 minutes
                                           case                    25 seconds
build/so-bench-new        lsf_top   1      bench                   pass, 12 runs, 24.2 s of simulation
build/so-bench-bit9       lsf_top   1      bench, on a copy with   fail, runs 5 and 12
                                           bit 9 of the count's
                                           adder inverted
build/so-mut-top          lsf_top   3      all four                pass, 27 of 30 and 19 of 20, 12 minutes
                                                                   54 seconds
build/so-mut-part         lsf_part  4      all four                pass, 27 of 30 and 18 of 20, 6 minutes
                                                                   4 seconds
build/so-bench-after      lsf_top   4      bench                   pass, 12 runs, 17.7 s of simulation
========================  ========  =====  ======================  =========================================

The copy with the fault was the committed tree, unpacked in the build
folder with one line of ``rtl/lsf_config.sv`` changed. Its bench failed in
the fifth and the twelfth run, and passed the other ten.

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 83 s
         fail run/test=row_constants,sat_count,seed=5: BENCH FAIL (9 errors)
         fail run/test=registers,sat_carry,seed=12: BENCH FAIL (27 errors)
   ERROR sat_carry cycle 20570: control word 2: expected 0x300000010000006a got 0x300000010000026a
   ERROR sat_carry cycle 20924: control word 3: expected 0x300000020000023a got 0x300000020000003a

2 Faults in the adder
=====================

A second copy took its count's next value from an adder written bit by
bit, in which a plusarg chose one fault: a sum bit stuck at 0, stuck at 1
or inverted, or the carry out of a bit stuck at 0, stuck at 1 or inverted.
That gives 81 faults over the 14 bits. It was built with the sign-off's
simulator options and run in four ways. The table below gives the results.

==========================================  ===============  ==========================
Run                                         Faults caught    Errors in a failing run
==========================================  ===============  ==========================
``+test=sat_carry +seed=12``                81 of 81         11 to 27
``+test=registers,sat_carry +seed=12``      81 of 81         11 to 27
``+test=row_constants,sat_count +seed=5``   81 of 81         4 to 14
``+test=registers +seed=12``                0 of 81          none
==========================================  ===============  ==========================

The registers case reads SAT_COUNT only while it is 0, so it can't see the
adder. The fifth run already caught every fault of this set, including
bit 9 inverted, stuck and with its carries lost. The inverted bit 9 passed
its two reads of 755 and failed at those of 249, 368 and 16,256, so
whether one read sees such a fault depends on the steps before it. The
sat_carry case does not rest on a few such reads.

The sign-off's own mutant 14 of this draw is bit 9 of the adder inverted.
Its repeat command, run with the twelfth run's plusargs on the mutant build
of build/so-mut-top-base, fails all 27 reads of sat_carry after the first.
In build/so-mut-top the check itself caught it in the twelfth run.

3 Figures
=========

The table below compares the figures of the top before and after the case.

=========================  ====================  ====================
Figure                     Before                After
=========================  ====================  ====================
Twelfth run, cycles        15,470                33,091
Longest run, cycles        58,929                58,929
All runs, cycles           484,829               502,450
Simulation, all runs       23.1 s                17.7 s
Lines                      967 of 975            967 of 975
Branches                   433 of 438            433 of 438
Mutants, all               27 of 30              27 of 30
Mutants, control           19 of 20              19 of 20
=========================  ====================  ====================

The simulation times come from build/so-bench and build/so-bench-after,
both on 4 cores. The load of the machine fell between them, so the cycles
are the fair measure, 3.6% more. The check with one core (build/so-bench-new)
took 24.2 s of simulation.

4 Survivors
===========

No mutant survives in the logic of SAT_COUNT. The survivors of both
levels are those of the second draw of release 1.1, under the same
numbers, with the reasons of the verification plan, section 7. The table
below lists them.

========  =======  ========================================  ==========================================
Level     Number   Mutant (sign-off's text)                  Reason
========  =======  ========================================  ==========================================
lsf_top   10       ``u_tap.bist_toggle`` stuck at 0 in       The toggle's held value is lost, so each
                   ``bist_toggle <= !bist_toggle``           request is a pulse of one ``tck`` cycle.
                                                             Its falling edge reaches the controller
                                                             during the run and is dropped.
lsf_top   13       Bit 3 of the settling count inverted      A drain ends up to eight cycles later,
                   after ``settle_count <= 4'd0``            which the specification does not bound.
lsf_top   20       ``u_toggle_sync.q`` never reset           It takes 0 from its cleared first stage
                                                             while the controller is still in reset.
lsf_top   98       ``beat_channel != 8'd0`` stuck at 1       The extra writes during channel 0 store
                   (partition 0)                             the words already held at 510 and 511.
lsf_part  11       ``A_REN`` of bank 0 stuck at 1            Write-through data is never taken.
lsf_part  24       ``test_active`` never reset               It follows ``bist_mode``, which the same
                                                             reset clears, within the reset.
lsf_part  27       ``issue_class == CLASS_SINGLE`` stuck     A single window has weight 0, so the
                   at 0                                      blend returns the sample.
lsf_part  90       ``beat_channel != 8'd0`` stuck at 1       As lsf_top 98.
lsf_part  107      ``ramp_count`` inverted in the BIST       ``A_BIST_EN`` falls one cycle early and
                   engine                                    the last read, of zeros, is left out.
========  =======  ========================================  ==========================================

Note that lsf_top 10 is listed in the verification plan, section 7, as a
toggle held at 1 whose second request is lost. The mutated netlist holds
the toggle with a multiplexer whose hold input is the stuck term, and in
the mbist run of that mutant both requests start a run (``memory BIST
done, seen 15585 cycles after the request, running was seen`` twice). It
is the pulse of mutant 11 of the first draw instead, and the plan's
section 10.5 now says so. No case was found for any of these mutants,
because none of them changes a port in a run that the specification
allows.

5 Not checked
=============

The lock check could not compare from this worktree (``LOCK N/A``, no lock
folder beside it). The locked files were compared byte by byte with the
lock copies instead, and all are equal after ``model/gen_cases.py``
wrote every case again. Only ``tb/pending``, which the lock holds and the
repository does not, differs, and it was left alone. The adder faults of
section 2 ran on copies of the RTL and not through the sign-off's mutant
check. Gate-level simulation, other mutant seeds and the project's
simulator were not run.
