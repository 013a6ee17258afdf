==========================================================
Run release-6: release 2.0 signed off at both levels
==========================================================

Run release-6 cloned the project into an empty folder with an empty build
folder and built both levels of release 2.0 with 8 threads at commit
40c942f (partition to GDS and views, then the top to GDS). On that build,
the partition's whole sign-off ran once so that the top's record run could
read its power, and record runs of each level (``--only
placement,routing,slack,power --record`` and ``--only
bench,size,constrained,exceptions --record``, each in a folder of its own)
wrote the rows of ``signoff.csv``, committed as c8e0721. One ``make
signoff`` then ran at commit c8e0721 from 02:54 to 03:50 UTC. The commits
between 40c942f and c8e0721 change only the records. A listing of the
204 stage outputs (databases, GDS, parasitics, netlists and DEF, with
sizes and times) was the same before and after the call, and ``make -n``
of ``signoff``, of each own check and of ``handoff check-handoff`` named no
synthesis or layout stage.

An earlier build of commit f558556 under the same run name was lost with
its machine after the partition's sign-off, and its records were replaced.
The continuous integration run of its successor 2b7c3e3 then failed the
floorplan check, which run reach-1 mended (``reach_1.rst``).

1 Results
=========

``make signoff`` passed all 11 steps: SIGNOFF PASS for ``lsf_part`` (30
checks) and ``lsf_top`` (31), and every own check. The clock-tree check
reports the two spreads as open, since the pending list holds them (section
3). Every other own check has no open figure: the floorplan check, run by
the continuous integration, passes every rule (run reach-1). ``signoff run
--release`` gave SIGNOFF PASS at both levels, ``make handoff check-handoff``
with ``HANDOFF_RUN=release-6`` passed (all 6 mode and corner runs of the
top's views within 0.1 ps of sign-off), and ``signoff lock`` passed
(``release_signoff.txt``).

.. code-block:: text

   == signoff-lsf_part
   SIGNOFF PASS lsf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-lsf_top
   SIGNOFF PASS lsf_top: 31 passed; not applicable: frozen, rebuilt, faults
   ...
   OPEN: flop_spread lsf_part slow 0.196 against <=0.150 (pending as clock_skew)
   OPEN: flop_spread lsf_top slow 0.203 against <=0.150 (pending as clock_skew)
   ...
   fill timing: PASS at both levels
   11 steps passed; failed: none

The stage outputs were the same after the call as before it. The own
checks added only their own files (the fill extractions, the scan netlists
and the spoiled copies of the clock-tree check). The sign-off reports are
``signoff_lsf_part.txt`` and ``signoff_lsf_top.txt``, the own checks
``own_checks.txt`` and the supply figures ``power_figures.txt``. The
pictures (``lsf_part_routed.png``, ``lsf_top_routed.png``,
``lsf_top_small.png``, ``lsf_part_placed.png``, ``lsf_top_placed.png``,
``lsf_part_clock.png`` and ``lsf_top_clock.png``) were drawn from this
build.

2 Before and after
==================

The table compares this build with run release-5, the release 1.3 build at
128 MHz. Slack and power are sign-off's, clock figures the clock-tree
check's, tree buffers and hold cells are counted in the final DEF (buffers
that drive a clock net, and instances named ``hold*``), and drop, current
density and tap currents come from ``make power-figures`` at 1.25 times the
workload power. Release 2.0 runs at 144 MHz, so power and the supply
figures rise with the clock.

============================================  ===================  ===================
Figure                                        release-5            release-6
============================================  ===================  ===================
Core clock in func and mbist                  7.8125 ns (128 MHz)  6.944 ns (144 MHz)
Spread of flop arrivals, partition, slow      0.166 ns             0.196 ns
Spread of flop arrivals, top, slow            0.212 ns             0.203 ns
Insertion to flops, partition, slow           1.862 to 2.028 ns    1.854 to 2.050 ns
Insertion to flops, top, slow                 3.140 to 3.351 ns    3.068 to 3.272 ns
Four partition pins, spread, slow / fast      0.004 / 0.004 ns     0.006 / 0.002 ns
Partition flops less top's, mean, slow        -0.012 ns            -0.015 ns
Partition flops less top's, mean, fast        +0.029 ns            +0.033 ns
Partition ``clk`` pin, slow view              0.023 pF             0.021 pF
Flops, partition / top's own                  6,142 / 4,045        6,400 / 4,482
Clock power, partition                        4.78 mW              5.58 mW
Clock power, top                              3.76 mW              4.55 mW
Power at the workload, partition              19.81 mW             21.84 mW
Power at the workload, in all                 104.06 mW            114.59 mW
Clock tree buffers, partition                 2,411, 28,243 um2    2,050, 25,164 um2
Clock tree buffers, top                       1,589, 15,600 um2    1,723, 16,551 um2
Clock gates, partition / top                  209 / 77             218 / 94
Hold cells, partition                         176, 2,290 um2       266, 3,210 um2
Hold cells, top                               374, 4,121 um2       773, 9,453 um2
Cells synthesized, partition / top            26,020 / 14,082      26,475 / 14,750
Cells placed, partition / top                 33,245 / 20,040      33,388 / 21,466
Partition utilization, final                  63.3%                64.8%
Flat timing, setup slow / hold fast           +0.197 / +0.053      +0.209 / +0.047
Partition with fill, setup slow / hold fast   +0.114 / +0.043      +0.048 / +0.042
Top with fill, setup slow / hold fast         +0.021 / +0.058      +0.041 / +0.064
Static drop at workload, top, VDD / VSS       0.237 / 0.181%       0.247 / 0.189%
Drop summed at 1.25 times, VDD / VSS          0.323 / 0.251%       0.333 / 0.256%
Current density, partition, worst wire        12.9% (Metal1)       22.9% (Metal1)
Current density, top, worst wire / via        22.7% / 4.7%         20.4% / 4.8%
Tap currents at the workload                  11.47 to 22.85 mA    12.63 to 25.17 mA
Window-to-output latency                      23 cycles            25 cycles
View cycles                                   4,128                4,131
============================================  ===================  ===================

Slack of every mode and corner from sign-off, in ns (setup / hold). Mode
mbist equals func at both levels.

=====  ======  ======================  ======================
Level  Mode    release-5               release-6
=====  ======  ======================  ======================
part   func    slow +0.231 / +0.204    slow +0.154 / +0.226
               typ  +1.847 / +0.120    typ  +0.904 / +0.123
               fast +2.239 / +0.070    fast +1.326 / +0.057
part   shift   slow +22.738 / +0.204   slow +22.872 / +0.227
               typ  +23.568 / +0.120   typ  +23.644 / +0.123
               fast +24.046 / +0.070   fast +24.074 / +0.057
top    func    slow +0.186 / +0.269    slow +0.196 / +0.217
               typ  +1.523 / +0.146    typ  +1.132 / +0.126
               fast +1.896 / +0.053    fast +1.662 / +0.071
top    shift   slow +1.461 / +0.269    slow +1.479 / +0.217
               typ  +1.755 / +0.146    typ  +1.758 / +0.126
               fast +1.896 / +0.053    fast +1.902 / +0.071
=====  ======  ======================  ======================

The registers added for the grade are 258 in each partition, at the bank
ports, and 437 of the top's own, at the log table ports and the link pins
among them. Clock power rises by 0.80 mW in each partition and by 0.79 mW
at the top, of which 0.60 and 0.47 mW follow from the clock alone
(144/128), so the added registers cost about 0.20 and 0.32 mW, within the
allowance of 0.6 and 1.0 mW of the 2.0 goals. Power in all rises by
10.5 mW, less than the 13.0 mW that the clock alone would give, which was
not broken down further.

The top's hold cells rise from 374 to 773. Followed along each chain to the
pins it ends on in the final DEF, 325 end on the log tables' address and
data inputs, which their registers beside them now reach with little wire,
240 on the scan data inputs of flops, 137 on the link's input pin
registers, which take ``in_*`` with a minimum input delay of 0 against a
clock that arrives 3.2 ns after the pin, 36 on ``out_*`` ports and 35 on
other pins. In the partition, 90 of the 266 end on bank inputs, 94 on flop
data inputs, 46 on scan data inputs and 36 on other pins. The partition's
spread rose from 0.140 ns in run closure-1 to 0.196 ns with the placement
rules of run reach-1, which was not traced to its branches.

Scan shift passed through all 16 chains (30,264 flops), the scan shift
check held all 48 macro enables low through shift, memory BIST on the final
netlists gave the signatures of release 1.3 (0x3F6FF118 a partition,
0x91DE3D48 the tables), and the reset check passed on the RTL and both
netlists.

3 Open, CI and not run
======================

* The spread of flop arrivals is over the plan's 150 ps at both levels,
  0.196 ns in the partition and 0.203 ns at the top, and stays in
  ``signoff/pending`` (``clock_skew``) with its causes.
* The top's setup slack after its clock tree stage is -0.002 ns on
  estimated wires (two endpoints), listed as ``lsf_top_clock_slack`` for the
  continuous integration's stage check. Global route and the final stage
  give +0.349 and +0.196 ns.
* Margins are thin in places: the partition with fill +0.048 ns at the slow
  corner, flat hold +0.047 ns and the partition's hold +0.057 ns at the fast
  corner.
* The partition's launch registers are held within 150 um of their bank
  pins, not 100 um (implementation notes, section 16.1).
* The kit's stricter antenna deck was not run on this GDS.
* CI (``.ci/run``) ran on a clean clone of commit 40c942f with an empty
  HOME and passed: 8 steps, 0 failed, 24 minutes. Later commits change only
  records, the pending list and documents.
