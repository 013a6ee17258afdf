=======================================================
Runs correlation-1 to -4: flow timing against sign-off
=======================================================

On the layout of run route-2 the flow read +0.508 ns of setup slack at the
partition's slow corner where sign-off read +0.192 ns, and the flow
repaired to 0.5 ns on extracted wires to cover the gap. The flow now times
each corner as sign-off does. Run correlation-1 rebuilt both levels with
that timing and the old margins (commit 1ad79b5), and run correlation-2
with the margins set from the agreement (commit e92ac05). Every stage ran
with 4 threads.

1 Cause
=======

Each difference was taken out alone on the route-2 partition database, in
one session of the place-and-route tool at the slow corner. The table below
gives the worst setup slack in ns.

==========================================  ==========  ================
Cell Liberty, parasitics                    Setup       Against sign-off
==========================================  ==========  ================
kit, flow's nominal SPEF (as the flow was)  +0.508      +0.316
platform, flow's nominal SPEF               +0.582      +0.390
platform, flow's SPEF with C times 1.12     +0.165      -0.027
platform, sign-off's slow SPEF              +0.192      +0.000
kit, sign-off's slow SPEF                   +0.071      -0.121
==========================================  ==========  ================

Two differences add up to the gap. Sign-off extracts with the same nominal
rules file and writes the slow corner's SPEF with ``*C_UNIT 1.12 PF`` and
the fast one's with 0.88, while the flow read its nominal SPEF at both
corners (0.42 ns). The flow also read the kit's cell Liberty (revision
0.1.4) where sign-off reads the flow platform's (revision 0.1.3), whose
slow corner is 0.12 ns faster on these paths. Via resistances and derates
agree. Sign-off's extraction sets the technology LEF's cut resistances,
which the database already holds, and the platform's 2 ohm value only
enters the estimates, which the route stages set back. Both read the 5%
derates from the constraints. The sign-off report's lines for the
partition were:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.19168 ns (at least 0), u_mbist.address[2]$_DFFE_PN0P_/Q to u_mbist.address[7]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.10803 ns (at least 0), u_column.class_store[418]$_DFF_P_/Q to u_column.class_store[410]$_DFF_P_/SCD

At the top the flow read its port budgets from a register picked before
any parasitics were loaded, which put the worst input path (``out_ready``
to a clock gate of ``u_link_tx``) 37 ps above sign-off's +0.500 ns.

2 Fix
=====

The route stages extract once at nominal and write a copy of the SPEF for
each corner with sign-off's capacitance unit, which the stage reads by
corner. Every stage times cells by the platform's Liberty. The constraints
are read again after the parasitics, so the port budgets count from the
register that the extracted clock arrival picks. The two levels' repair on
extracted wires now comes from one script, and each level keeps only its
margins. Rebuilt from the routed databases, the old and the new scripts gave
the same ECO netlist and DEF at both levels.

The figures below are the flow's last report against the slack check of
sign-off on the same database, in ns. On route-2 the flow's figure comes
from the new final stage run on that database's ECO result.

=============================  ===========  ==========  ========  ========
Database                       Check        Flow, old   Flow      Sign-off
=============================  ===========  ==========  ========  ========
route-2, ``lsf_part``          setup, slow  +0.508      +0.165    +0.192
route-2, ``lsf_part``          hold, fast   +0.097      +0.109    +0.108
route-2, ``lsf_top``           setup, slow  +0.529      +0.468    +0.500
route-2, ``lsf_top``           hold, fast   +0.101      +0.098    +0.089
correlation-1, ``lsf_part``    setup, slow  none        +0.497    +0.545
correlation-1, ``lsf_part``    hold, fast   none        +0.105    +0.106
correlation-2, ``lsf_part``    setup, slow  none        +0.061    +0.106
correlation-2, ``lsf_part``    hold, fast   none        +0.107    +0.107
correlation-2, ``lsf_top``     setup, slow  none        +0.244    +0.336
correlation-2, ``lsf_top``     hold, fast   none        +0.101    +0.099
=============================  ===========  ==========  ========  ========

The partition agrees within 50 ps on every database. Over its 363 worst
endpoints on correlation-1 the flow reads a median of 0 ps, with paths of
``lsf_variance`` up to 0.14 ns slower and none more than 0.03 ns faster,
because the flow's extraction reads about 10% more capacitance than
sign-off's on nets under 5 fF (3.3% in all). At the top of correlation-2
the flow reads 92 ps below sign-off, for two reasons. The internal path
from ``u_config.reference[2]`` to ``u_log1.value[13]`` reads +0.244 ns on
the flow's SPEF and +0.336 ns on sign-off's in the same session. The
place-and-route tool also counts an output budget from the reference
register's early latency for setup and its late one for hold, where
sign-off does the reverse, so the output ``out_keep[0]`` reads +0.297 ns
on sign-off's own SPEF against sign-off's +0.406 ns.

3 Margins
=========

At global route the estimates read the slow corner's long nets from the
column store to the window 0.9 ns faster than the extraction after
detailed routing (+0.539 ns against -0.368 ns in correlation-1). The old
margin of 0.35 ns resized 461 cells at that stage and did not cover the
gap, while repair on the extracted wires closed 0.87 ns by resizing 125
cells without adding area. Setup is now repaired to zero at global route.
On extracted wires the margin is 0.05 ns at both levels, the band of
agreement. The table below gives the builds.

================================  ============  =============  =============
Figure                            route-2       correlation-1  correlation-2
================================  ============  =============  =============
Margins, global and extracted     0.35, 0.5     0.35, 0.5      0, 0.05
Partition cells                   35,262        34,733         34,734
Partition cell area (um2)         681,073       677,321        675,038
Partition utilization, final      66.4%         66.1%          65.8%
Partition setup, sign-off         +0.192        +0.545         +0.106
Partition hold, sign-off          +0.108        +0.106         +0.107
Partition power at the workload   27.53 mW      not run        27.41 mW
Top cells                         21,197        19,964         20,127
Top cell area (um2)               432,615       423,136        423,514
Top utilization, final            42.5%         41.5%          41.6%
Top setup, sign-off               +0.500        not run        +0.336
Top hold, sign-off                +0.089        not run        +0.099
================================  ============  =============  =============

Power at the workload fell by 0.12 mW (0.4%), all of it in combinational
cells (3.364 to 3.196 mW), while the clock's share rose from 7.840 to
7.896 mW with the rebuilt tree. The margins cost little area. Of the partition's growth from 58.0% at
sizing to 66.4%, placement took 3.2 points and the clock tree stage 4.4,
and the route stages under one. The Liberty change took the placed
partition from 628,009 to 625,774 um2.

4 What was run and what was not
===============================

Sign-off ran ``--only slack`` on route-2, correlation-1 (partition only)
and correlation-2 at both levels, and every item of every mode and corner
passed (60 at the partition, 69 at the top). The partition of
correlation-2 also passed ``--only power,electrical``, with power from the
workload run. ``make floorplan-figures`` gave the utilization. No whole
sign-off run, no flat timing across the hierarchy, no DRC, LVS, IR drop or
equivalence check was run on the new layouts, and the top's power was not
measured. The partition's timing views are still written from the nominal
SPEF at every corner, so the top is timed against a slow view whose wires
carry nominal capacitance.

5 Extraction and output budgets
===============================

The build of commit 1e7fa36, whose partition views read each corner's
parasitics, read the top's worst setup slack +0.281 ns in the flow against
+0.312 ns at sign-off. Both name the same path, from ``in_data[76]`` to the
clock gate of ``u_link_rx``. The router's timer on sign-off's own slow SPEF
gave +0.3122 ns in the same session, equal to sign-off, so all of that gap
was in the router's extraction. The top's outputs were not the worst paths
on that build, but they read low for a second reason. For setup the router
counts an output budget from the reference register's early arrival, with a
reconvergence credit, and for hold from its late one, where sign-off takes
the late arrival for setup and the early one for hold. On the worst output
of run correlation-3 (``out_data[50]``) the two timers read the reference
register's clock at 2.519 ns and 2.785 ns after the edge.

Run correlation-3 (commit 4cc6d2e) takes the parasitics of every routed
stage from an OpenROAD extraction in a make step of its own. The stage
writes its database and DEF, the extraction writes ``NAME.spef``,
``NAME.slow.spef`` and ``NAME.fast.spef`` with sign-off's rules and scaling,
and a report session and the next stage read them. Run correlation-4
(commit 7e1f52e) also sets every output delay that counts from a reference
register again from the ideal edge, the setup budget less that register's
late arrival at the slow corner and the hold budget less its early arrival
at the fast one. No budget changes at sign-off. Both runs rebuilt both
levels from global route with 4 threads, and the top from synthesis, since
the partition's views changed.

The table below gives the flow's final report and sign-off's slack check on
the same database, in ns.

=============================  ===========  ========  ========  ==========
Database                       Check        Flow      Sign-off  Difference
=============================  ===========  ========  ========  ==========
1e7fa36, ``lsf_top``           setup, slow  +0.281    +0.312    -0.031
1e7fa36, ``lsf_top``           hold, fast   +0.102    +0.102    0.000
correlation-3, ``lsf_part``    setup, slow  +0.058    +0.059    -0.001
correlation-3, ``lsf_part``    hold, fast   +0.107    +0.107    0.000
correlation-3, ``lsf_top``     setup, slow  +0.261    +0.259    +0.002
correlation-3, ``lsf_top``     hold, fast   +0.099    +0.098    +0.001
correlation-4, ``lsf_part``    setup, slow  +0.058    +0.059    -0.001
correlation-4, ``lsf_part``    hold, fast   +0.107    +0.107    0.000
correlation-4, ``lsf_top``     setup, slow  +0.556    +0.557    -0.001
correlation-4, ``lsf_top``     hold, fast   +0.090    +0.091    -0.001
=============================  ===========  ========  ========  ==========

The top's outputs are compared in the next table, in ns. The flow's figures
before the change come from the same session on the same database, with the
constraints read as they were.

============================  ================  ============  ========  ========
Output check, database        Port              Flow, before  Flow      Sign-off
============================  ================  ============  ========  ========
setup, slow, correlation-3    ``out_data[50]``  +0.630        +0.743    +0.745
hold, fast, correlation-3     ``out_data[23]``  +0.440        +0.490    +0.490
hold, fast, correlation-3     ``scan_out[13]``  not run       +0.305    +0.305
worst setup, correlation-4    ``out_data[11]``  +0.515        +0.643    +0.642
worst hold, correlation-4     ``out_data[57]``  +0.602        +0.675    +0.675
============================  ================  ============  ========  ========

On correlation-4 the worst output (``out_data[11]``) would have been the
top's worst path in the flow at +0.515 ns, 42 ps below sign-off, had the
output budgets been read as before. The worst path at both timers is now
internal, from ``u_config.reference[0]`` to ``u_log3.value[15]``, as
sign-off's report gives it:

.. code-block:: text

   figures: period_ns=7.8125 setup_slack_ns=0.55689 hold_slack_ns=0.090574
   PASS  slack        69 of 69 items passed, 68 s

Cells and area moved little. The partition ends with 34,807 cells
(676,020 um2) and the top with 19,999 cells (423,323 um2). Sign-off's slack
check passed every item at both levels on both runs.

6 What was run and what was not
===============================

Sign-off ran ``--only slack`` at the top on the 1e7fa36 build and on both
runs, and at the partition on both runs. The partition's figures on the
1e7fa36 build were not taken by sign-off. No other sign-off check, no flat
timing, DRC, LVS, IR drop or equivalence check was run on the new layouts.
The output budget script stops the stage when it finds no budget with a
reference register (seen on the placed top, which has no clock tree) and
when a referenced delay is left after the change (seen once on a first
version, which left the 88 hold delays in place). The extraction step fails
on a missing DEF. The flow's fast-corner setup and slow-corner hold at the
outputs now read optimistic, because each output delay holds one corner's
arrival, and are left to sign-off, where both have more than 1.8 ns of
slack. The margins of the route stages were kept.
