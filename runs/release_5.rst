==========================================================
Run release-5: release 1.3 signed off at both levels
==========================================================

Run release-5 cloned the project into an empty folder with an empty build
folder and built both levels of release 1.3 with 8 threads at commit
2c25c57 (partition to GDS and views, then the top to GDS). On that build,
the partition's whole sign-off ran once so that the top's record run could
read its power, and record runs of each level (``--only
placement,routing,slack,power --record`` and ``--only
bench,size,constrained,exceptions --record``, each in a folder of its own)
wrote the rows of ``signoff.csv``, committed as a1a1fc3. One ``make
signoff`` then ran at commit 4217e77 from 18:00 to 19:06 UTC. The commits
between 2c25c57 and 4217e77 change the pending list, the run table,
pictures and documents, and no layout source. A listing of the 82 stage
outputs (databases, GDS, parasitics, netlists and DEF, with sizes and
times) was the same before and after the call, and ``make -n`` of
``signoff``, of each own check and of ``handoff check-handoff`` named no
synthesis or layout stage.

1 Results
=========

``make signoff`` passed all 11 steps: SIGNOFF PASS for ``lsf_part`` (30
checks) and ``lsf_top`` (31), and every own check. The clock-tree check
reports two figures as open, since the pending list holds them (section 3).
``signoff run --release`` gave SIGNOFF PASS at both levels, ``make handoff
check-handoff`` with ``HANDOFF_RUN=release-5`` passed (all 6 mode and
corner runs of the top's views within 0.1 ps of sign-off), and ``signoff
lock`` passed (``release_signoff.txt``).

.. code-block:: text

   == signoff-lsf_part
   SIGNOFF PASS lsf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-lsf_top
   SIGNOFF PASS lsf_top: 31 passed; not applicable: frozen, rebuilt, faults
   ...
   OPEN: flop_spread lsf_part slow 0.166 against <=0.150 (pending as clock_skew)
   OPEN: flop_spread lsf_top slow 0.212 against <=0.150 (pending as clock_skew)
   ...
   11 steps passed; failed: none

The sign-off reports are ``signoff_lsf_part.txt`` and
``signoff_lsf_top.txt``, the own checks ``own_checks.txt`` and the supply
figures ``power_figures.txt``. The pictures (``lsf_part_routed.png``,
``lsf_top_routed.png``, ``lsf_top_small.png``, ``lsf_part_clock.png`` and
``lsf_top_clock.png``) were drawn from this build.

2 Before and after
==================

The table compares this build with run respin-1, which built the same RTL
with the layout scripts of release 1.2 and ran ``make signoff`` on it. Slack
and power are sign-off's, clock figures the clock-tree check's, tree buffers
and hold cells are counted in the final DEF (buffers that drive a clock net,
and instances named ``hold*``), and drop, current density and tap currents
come from ``make power-figures`` at 1.25 times the workload power.

============================================  =================  =================
Figure                                        respin-1           release-5
============================================  =================  =================
Spread of flop arrivals, partition, slow      0.331 ns           0.166 ns
Spread of flop arrivals, top, slow            0.274 ns           0.212 ns
Insertion to flops, partition, slow           2.712 to 3.043 ns  1.862 to 2.028 ns
Insertion to flops, top, slow                 4.457 to 4.730 ns  3.140 to 3.351 ns
Four partition pins, spread, slow / fast      0.012 / 0.022 ns   0.004 / 0.004 ns
Partition flops less top's, mean, slow        +0.065 ns          -0.012 ns
Partition flops less top's, mean, fast        +0.022 ns          +0.029 ns
Partition ``clk`` pin, slow view              0.542 pF           0.023 pF
Clock power, partition                        5.05 mW            4.78 mW
Clock power, top                              3.84 mW            3.76 mW
Power at the workload, partition              20.09 mW           19.81 mW
Power at the workload, in all                 105.74 mW          104.06 mW
Clock tree buffers, partition                 2,704              2,411
Clock tree buffer area, partition             29,711 um2         28,243 um2
Clock tree buffers, top                       1,203              1,589
Clock tree buffer area, top                   13,742 um2         15,600 um2
Clock gates, partition / top                  209 / 77           209 / 77
Hold cells, partition                         1,038, 9,970 um2   176, 2,290 um2
Hold cells, top                               325, 3,692 um2     374, 4,121 um2
Cells synthesized, partition / top            26,020 / 14,062    26,020 / 14,082
Cells placed, partition / top                 34,308 / 19,740    33,245 / 20,040
Flat timing, setup slow / hold fast           +0.191 / +0.052    +0.197 / +0.053
Partition with fill, setup slow / hold fast   +0.087 / +0.100    +0.114 / +0.043
Top with fill, setup slow / hold fast         +0.056 / +0.070    +0.021 / +0.058
Static drop at workload, top, VDD / VSS       0.270 / 0.262%     0.237 / 0.181%
Drop summed at 1.25 times, VDD / VSS          0.361 / 0.346%     0.323 / 0.251%
Current density, partition, worst wire        12.5% (Metal1)     12.9% (Metal1)
Current density, top, worst wire / via        26.9% / 8.6%       22.7% / 4.7%
Tap currents at the workload                  11.66 to 23.22 mA  11.47 to 22.85 mA
============================================  =================  =================

Slack of every mode and corner from sign-off, in ns (setup / hold). Mode
mbist equals func at both levels.

=====  ======  ======================  ======================
Level  Mode    respin-1                release-5
=====  ======  ======================  ======================
part   func    slow +0.217 / +0.298    slow +0.231 / +0.204
               typ  +1.364 / +0.174    typ  +1.847 / +0.120
               fast +1.897 / +0.094    fast +2.239 / +0.070
part   shift   slow +23.058 / +0.298   slow +22.738 / +0.204
               typ  +23.753 / +0.173   typ  +23.568 / +0.120
               fast +24.147 / +0.094   fast +24.046 / +0.070
top    func    slow +0.192 / +0.300    slow +0.186 / +0.269
               typ  +1.518 / +0.175    typ  +1.523 / +0.146
               fast +1.737 / +0.100    fast +1.896 / +0.053
top    shift   slow +1.130 / +0.300    slow +1.461 / +0.269
               typ  +1.518 / +0.175    typ  +1.755 / +0.146
               fast +1.737 / +0.100    fast +1.896 / +0.053
=====  ======  ======================  ======================

The top's tree buffers rise, because its registers are delayed to the
partitions' mean arrival by chains of ``sg13g2_buf_1`` at the tap roots
and branches (runs clock-top-2 and clock-top-3), but the cells are smaller
and the top's clock power falls. The hold cells of the partition fall from
1,038 to 176, since repair no longer pads ends that met the margin. The
top's rise by 49, which was not traced to its paths. Scan shift passed
through all 16 chains (28,795 flops), memory BIST on the final netlists
gave the signatures of release 1.1 (0x3F6FF118 a partition, 0x91DE3D48 the
tables), and the reset check passed on the RTL and both netlists.

3 Open, CI and not run
======================

* The spread of flop arrivals is over the plan's 150 ps at both levels,
  0.166 ns in the partition and 0.212 ns at the top, and stays in
  ``signoff/pending`` (``clock_skew``) after five attempts in the partition
  (runs clock-7 to clock-9 and two earlier) and three at the top (runs
  clock-top-1 to clock-top-3), with its causes.
* The top's setup slack with metal fill is +0.021 ns at the slow corner
  (+0.056 ns in respin-1). It passes, with little margin.
* The top's hold at the fast corner is +0.053 ns, against +0.100 ns in
  respin-1.
* The kit's stricter antenna deck was not run on this GDS.
* CI (``.ci/run``) ran on a clean clone of commit 85f9379 with an empty
  HOME and passed: 8 steps, 0 failed, 23 minutes.
