========================
Jewelweed-LSF run table
========================

Every run that decided something is listed below, newest last, with the
commit whose files it used. Timing is at the slow corner (1.08 V, 125 C) with
7.8125 ns up to run release-5 and 6.944 ns from run grade-1 on, 250 ps setup
uncertainty and 5% OCV. Placement figures use ideal
clocks and estimated wires. Overflow and DRC stay empty until a level is
routed. The records named in the last column give the paths and the
decisions.

=============  =======  ========  ===============  ========  ======  =========  ========  ====  ==========  ====================
Run            Commit   Level     Stage            WNS (ns)  TNS     Hold (ns)  Overflow  DRC   Area (um2)  Record
=============  =======  ========  ===============  ========  ======  =========  ========  ====  ==========  ====================
sizing         6a6abe6  lsf_part  synthesis        +0.17     0       none       none      none  955,309     sizing.rst
place-1        e3e5a11  lsf_part  placement        +0.559    0       +0.196     none      none  627,675     placement.rst
place-1        e3e5a11  lsf_part  clock tree       +0.234    0       +0.100     none      none  673,090     placement.rst
place-1        e3e5a11  lsf_top   placement        +0.473    0       -0.398     none      none  390,640     placement.rst
place-1        e3e5a11  lsf_top   clock tree       +0.104    0       +0.100     none      none  418,063     placement.rst
route-1        b60f153  lsf_part  global route     +0.559    0       +0.089     1,334 *   none  677,691     route_1.rst
route-1        b60f153  lsf_part  ECO, extracted   +0.508    0       +0.097     none      0     677,691     route_1.rst
signoff-1      b60f153  lsf_part  sign-off         +0.192    0       +0.108     none      0     677,691     signoff_lsf_part.txt
route-1        b60f153  lsf_top   global route     +0.480    0       +0.100     85 *      none  427,239     route_1.rst
route-1        b60f153  lsf_top   ECO, extracted   +0.502    0       +0.100     none      0     427,239     route_1.rst
signoff-2      497a10d  lsf_top   sign-off         +0.556    0       +0.094     none      8 **  427,239     signoff_2.rst
route-2        ad1a004  lsf_part  global route     +0.559    0       +0.089     1,334 *   none  680,115     signoff_2.rst
route-2        ad1a004  lsf_part  ECO, extracted   +0.508    0       +0.097     none      0     681,073     signoff_2.rst
route-2        ad1a004  lsf_top   global route     +0.495    0       +0.100     85 *      none  424,054     signoff_2.rst
route-2        ad1a004  lsf_top   ECO, extracted   +0.529    0       +0.101     none      0     432,615     signoff_2.rst
signoff-3      9115ba3  lsf_part  sign-off         +0.192    0       +0.108     none      0     681,073     signoff_2.rst
signoff-3      9115ba3  lsf_top   sign-off         +0.500    0       +0.089     none      0     432,615     signoff_2.rst
signoff-4      dc75961  lsf_part  sign-off         +0.192    0       +0.108     none      0     681,073     signoff_2.rst
signoff-4      dc75961  lsf_top   sign-off         +0.500    0       +0.089     none      0     432,615     signoff_2.rst
corr-2         e92ac05  lsf_part  ECO, extracted   +0.061    0       +0.107     none      0     675,038     correlation.rst
corr-2         e92ac05  lsf_part  sign-off slack   +0.106    0       +0.107     none      none  675,038     correlation.rst
corr-2         e92ac05  lsf_top   ECO, extracted   +0.244    0       +0.101     none      0     423,514     correlation.rst
corr-2         e92ac05  lsf_top   sign-off slack   +0.336    0       +0.099     none      none  423,514     correlation.rst
grid-1         0103061  lsf_top   global route     +0.433    0       none       232 *     none  none        grid.rst
grid-1         0103061  lsf_top   ECO, extracted   +0.507    0       +0.100     none      10    none        grid.rst
clock-3        0aaa481  lsf_part  sign-off slack   +0.174    0       +0.110     none      none  none        clock_3.rst
clock-3        0aaa481  lsf_top   sign-off slack   +0.478    0       +0.064     none      none  none        clock_3.rst
corr-4         7e1f52e  lsf_part  ECO, extracted   +0.058    0       +0.107     none      0     676,020     correlation.rst
corr-4         7e1f52e  lsf_part  sign-off slack   +0.059    0       +0.107     none      none  676,020     correlation.rst
corr-4         7e1f52e  lsf_top   ECO, extracted   +0.556    0       +0.090     none      0     423,323     correlation.rst
corr-4         7e1f52e  lsf_top   sign-off slack   +0.557    0       +0.091     none      none  423,323     correlation.rst
release-1      10e56cb  lsf_part  sign-off         +0.067    0       +0.103     none      0     676,070     release_1.rst
release-1      10e56cb  lsf_top   sign-off         +0.484    0       +0.095     none      0     425,422     release_1.rst
clock-4        a2120a1  lsf_part  ECO, extracted   +0.055    0       +0.102     none      0     661,587     clock_4.rst
clock-4        a2120a1  lsf_part  sign-off slack   +0.056    0       +0.102     none      none  661,587     clock_4.rst
clock-4        20632e3  lsf_top   ECO, extracted   +0.182    0       +0.091     none      0     413,413     clock_4.rst
clock-4        20632e3  lsf_top   sign-off slack   -0.001 +  0       +0.091     none      none  413,413     clock_4.rst
clock-5        6c9de5c  lsf_top   ECO, extracted   +0.318    0       +0.092     none      0     414,197     clock_5.rst
clock-5        6c9de5c  lsf_top   sign-off slack   -0.001 +  0       +0.092     none      none  414,197     clock_5.rst
clock-6        346f420  lsf_part  ECO, extracted   +0.088    0       +0.102     none      0     661,608     clock_6.rst
clock-6        346f420  lsf_top   ECO, extracted   +0.110    0       +0.100     none      0     412,921     clock_6.rst
clock-6        346f420  lsf_part  sign-off slack   +0.088    0       +0.102     none      none  661,608     clock_6.rst
clock-6        346f420  lsf_top   sign-off slack   +0.110    0       +0.100     none      none  412,921     clock_6.rst
fill-timing-1  fdcef91  lsf_part  fill, extracted  -0.260    -1.888  +0.100     none      none  none        fill_timing.rst
fill-timing-1  fdcef91  lsf_top   fill, extracted  +0.141    0       +0.090     none      none  none        fill_timing.rst
gating-1       79ad805  lsf_part  ECO, extracted   +0.059    0       +0.098     none      0     none        gating_1.rst
fill-timing-2  06c4807  lsf_part  fill, extracted  +0.052    0       +0.102     none      none  none        fill_timing.rst
release-2      ee796f9  lsf_part  sign-off         +0.217    0       +0.094     none      0     658,197     release_2.rst
release-2      ee796f9  lsf_top   sign-off         +0.210    0       +0.069     none      0     414,656     release_2.rst
release-2      ee796f9  lsf_part  fill, extracted  +0.087    0       +0.100     none      none  none        fill_timing.rst
release-2      ee796f9  lsf_top   fill, extracted  +0.172    0       +0.101     none      none  none        fill_timing.rst
release-2      ee796f9  flat      flat timing      -0.096    -1.336  +0.069     none      none  none        release_2.rst
hold-1         f33141b  lsf_top   ECO, extracted   +0.355    0       +0.069     none      0     409,127     hold_1.rst
hold-1         f33141b  lsf_top   sign-off slack   +0.355    0       +0.069     none      none  409,127     hold_1.rst
hold-1         f33141b  flat      flat timing      +0.215    0       +0.069     none      none  none        hold_1.rst
release-3      fd39197  lsf_part  sign-off         +0.217    0       +0.094     none      0     658,197     release_3.rst
release-3      fd39197  lsf_top   sign-off         +0.355    0       +0.069     none      0     409,127     release_3.rst
release-3      fd39197  lsf_part  fill, extracted  +0.087    0       +0.100     none      none  none        fill_timing.rst
release-3      fd39197  lsf_top   fill, extracted  +0.189    0       +0.074     none      none  none        fill_timing.rst
release-3      fd39197  flat      flat timing      +0.215    0       +0.069     none      none  none        release_3.rst
eco-1          2b8db9a  eco       ECO, extracted   +0.143    0       +0.069     none      0     413,607     eco_1.rst
eco-1          2b8db9a  eco       sign-off         +0.145    0       +0.069     none      0     413,732     eco_1.rst
eco-1          2b8db9a  flat      flat timing      +0.215    0       +0.069     none      none  none        eco_1.rst
release-4      04d67d2  lsf_part  sign-off         +0.217    0       +0.094     none      0     658,197     release_4.rst
release-4      04d67d2  lsf_top   sign-off         +0.355    0       +0.069     none      0     409,127     release_4.rst
release-4      04d67d2  eco       sign-off         +0.145    0       +0.069     none      0     413,732     release_4.rst
release-4      04d67d2  eco       fill, extracted  +0.067    0       +0.075     none      none  none        release_4.rst
release-4      04d67d2  flat      flat timing      +0.215    0       +0.069     none      none  none        release_4.rst
respin-1       6c640d4  lsf_part  sign-off         +0.217    0       +0.094     none      0     658,197     respin_1.rst
respin-1       6c640d4  lsf_top   sign-off         +0.192    0       +0.100     none      0     412,478     respin_1.rst
integrate-1    3584ed4  lsf_part  final, extract   +0.263    0       +0.073     none      none  none        integrate_1.rst
integrate-1    3584ed4  lsf_top   final, extract   +0.278    0       +0.079     none      none  none        integrate_1.rst
clock-9        8714ba7  lsf_part  final, extract   +0.227    0       +0.070     none      0     none        clock_9.rst
clock-top-2    af6fb37  lsf_top   final, extract   +0.283    0       +0.059     none      0     418,105     clock_top_2.rst
clock-top-2    af6fb37  flat      flat timing      +0.263    0       +0.060     none      none  none        clock_top_2.rst
clock-top-3    5b9b092  lsf_top   final, extract   +0.241    0       +0.055     none      0     412,567     clock_top_3.rst
clock-top-3    5b9b092  flat      flat timing      +0.227    0       +0.055     none      none  none        clock_top_3.rst
clock-top-3    8e37796  lsf_top   final, extract   +0.185    0       +0.053     none      0     413,827     clock_top_3.rst
clock-top-3    8e37796  flat      flat timing      +0.197    0       +0.053     none      none  none        clock_top_3.rst
release-5      4217e77  lsf_part  sign-off         +0.231    0       +0.070     none      0     649,392     release_5.rst
release-5      4217e77  lsf_top   sign-off         +0.186    0       +0.053     none      0     413,827     release_5.rst
release-5      4217e77  flat      flat timing      +0.197    0       +0.053     none      none  none        release_5.rst
grade-1        97e522e  lsf_part  global route     +0.191    0       +0.100     1,039 *   none  649,962     grade_1.rst
grade-1        97e522e  lsf_part  route, extract   -0.560    -9.882  +0.026     none      0     649,962     grade_1.rst
grade-1        97e522e  lsf_part  final, extract   +0.214    0       +0.061     none      0     652,422     grade_1.rst
grade-1        97e522e  lsf_top   global route     +0.079    0       +0.098     105 *     none  416,730     grade_1.rst
grade-1        97e522e  lsf_top   trim, extract    -0.017    -0.034  +0.063     none      0     419,420     grade_1.rst
bank-ports-1   a57331f  lsf_part  global route     +0.319    0       +0.099     789 *     none  663,174     bank_ports.rst
bank-ports-1   a57331f  lsf_part  final, extract   +0.074    0       +0.066     none      none  665,244     bank_ports.rst
bank-ports-1   a57331f  lsf_part  sign-off slack   +0.074    0       +0.066     none      none  665,244     bank_ports.rst
interface-1    8875072  lsf_part  placement        +0.153    0       +0.196     none      none  621,465     interface_1.rst
interface-1    8875072  lsf_part  detailed route   -0.560    -9.882  +0.026     none      0     none        interface_1.rst
interface-1    8875072  lsf_top   placement        +0.115    0       +0.062     none      none  390,499     interface_1.rst
interface-1    8875072  lsf_top   detailed route   -0.087    -0.346  +0.054     none      0     none        interface_1.rst
interface-1    53c3ed4  lsf_part  placement        +0.153    0       +0.196     none      none  621,234     interface_1.rst
interface-1    53c3ed4  lsf_part  detailed route   -0.279    -1.567  +0.064     none      0     648,020     interface_1.rst
interface-1    53c3ed4  lsf_top   placement        +0.065    0       -0.403     none      none  403,922     interface_1.rst
interface-1    53c3ed4  lsf_top   detailed route   -0.110    -0.732  -0.005     none      0     421,850     interface_1.rst
closure-1      7079e83  lsf_part  final, extract   +0.208    0       +0.066     none      0     674,171     closure_1.rst
closure-1      7079e83  lsf_top   final, extract   +0.031    0       +0.056     none      0     454,868     closure_1.rst
closure-1      26a49d8  lsf_part  final, extract   +0.138    0       +0.055     none      0     666,621     closure_1.rst
closure-1      26a49d8  lsf_top   final, extract   +0.250    0       +0.057     none      0     455,817     closure_1.rst
reach-1        b90c5a8  lsf_part  placement        +0.672    0       +0.196     none      none  631,887     reach_1.rst
reach-1        b90c5a8  lsf_part  final, extract   +0.154    0       +0.057     none      0     664,139     reach_1.rst
reach-1        b90c5a8  lsf_top   placement        +0.332    0       -0.541     none      none  421,200     reach_1.rst
reach-1        b90c5a8  lsf_top   clock tree       -0.002    -0.003  +0.100     none      none  443,770     reach_1.rst
reach-1        b90c5a8  lsf_top   final, extract   +0.196    0       +0.072     none      0     451,484     reach_1.rst
reach-1        2c087b8  lsf_top   final, extract   +0.196    0       +0.071     none      0     451,457     reach_1.rst
release-6      c8e0721  lsf_part  sign-off         +0.154    0       +0.057     none      0     664,139     release_6.rst
release-6      c8e0721  lsf_top   sign-off         +0.196    0       +0.071     none      0     451,457     release_6.rst
release-6      c8e0721  flat      flat timing      +0.209    0       +0.047     none      none  none        release_6.rst
=============  =======  ========  ===============  ========  ======  =========  ========  ====  ==========  ====================

Overflow marked * counts gcell edges over the capacity left after the
tracks reserved per layer; no edge is over its full capacity. Routed
figures are at the slow corner for setup and the fast corner for hold, on
extracted wires. The synthesis area of the sizing run (an estimate of synthesis) includes
the three banks. Placement and
clock-tree areas are standard cells only. The top's placed hold figure has
ideal clocks against a partition timing model written after the
partition's clock tree, so it only counts after the top's own clock tree.
DRC marked ** counts markers of the kit's deck in a sign-off run (eight
off-grid edges of supply tap pins), not router markers. Sign-off rows give
the commit of the bench and documents; their layout is that of the route
run before them. Rows named corr-N are runs correlation-N. Sign-off slack
rows come from sign-off's slack check alone on that run's layout. Run
grid-1 was a trial with Metal5 straps in the spine, not kept, whose DRC
column counts router markers. Sign-off slack marked + is the minimum period at the partition clock pins
that the partition's timing view gave (``clock_6.rst``). Runs clock-1 and clock-2 were judged on the
clock-tree check alone (``clock_1.rst``, ``clock_2.rst``), and runs
antenna-1, density-1, handoff-1 and handoff-2 changed no timing
(``antenna.rst``, ``density.rst``, ``handoff.rst``, ``handoff_2.rst``), and
run clk-cap-1 rebuilt partitions of earlier commits in a scratch folder to
explain the clock pin's capacitance (``clk_pin_cap.rst``). Rows of run fill-timing-1 time the
release-1 layout with its metal fill extracted as a grounded net, and give
the commit of the check. Run fill-timing-2 times a partition repaired on
wires extracted with its fill, and run gating-1 built the gated RTL with the
release 1.0 tree settings (``gating_1.rst``). Run hold-1 built the top
with hold repair only at ends under the margin (``hold_1.rst``), and its
sign-off slack row comes from ``--only timing``. Run rebuild-1 changed the build rules and no layout (``rebuild_1.rst``). Run bank-ports-1 is at 6.944 ns and built the partition alone, from two commits, and its sign-off slack row comes from ``--only timing`` (``bank_ports.rst``). Run eco-1 is release 1.2,
the saturated-value count added as an ECO of the release-3 top; its level
``eco`` is ``lsf_top_eco`` and its area is the top's (``eco_1.rst``). Run
clock-top-2 rebuilt only the top of a copy of the integrate-1 build, whose
partition it kept, and its DRC column counts router markers
(``clock_top_2.rst``). Run clock-top-3 did the same on a clean build of
commit 3d0b8ea (``clock_top_3.rst``).

The project's own checks and the sign-off reports of run release-6 are
excerpted in ``own_checks.txt``, ``power_figures.txt``,
``signoff_lsf_part.txt``, ``signoff_lsf_top.txt`` and
``release_signoff.txt``, and those of the ECO level of run release-4 in
``own_checks_eco.txt``, ``power_figures_eco.txt`` and
``signoff_lsf_top_eco.txt``. The power breakdown of run release-2 is in
``power_breakdown_release_2.txt``. The pictures ``lsf_part_routed.png``,
``lsf_top_routed.png`` and ``lsf_top_small.png`` show Metal5 and TopMetal1
of the final layouts of run release-6, made by ``make LEVEL-picture``,
``lsf_part_placed.png`` and ``lsf_top_placed.png`` its placed layouts, made
by ``make LEVEL-image``, and ``lsf_part_clock.png`` and
``lsf_top_clock.png`` its clock trees, made by ``make
LEVEL-clock-picture``. ``lsf_top_eco_routed.png`` and
``lsf_top_eco_added.png`` show the ECO level of run release-4.
