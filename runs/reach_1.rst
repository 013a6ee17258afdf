=====================================================================
Run reach-1: interface registers of the 2.0 RTL within their reach
=====================================================================

The continuous integration run of commit 2b7c3e3 failed its floorplan check
on the partition, and the same check, run by hand on the release build of
that commit, failed at both levels. The rules of run interface-1 had been
written for release 1.3's RTL, with 24 launch registers in the partition
and 44 at the tables. The retimed RTL has 258 and 348. Both levels were
built again with 8 threads (commit b90c5a8), the check and the fill-timing
check were run on the result, and the top was built once more with a larger
repair margin (commit 2c087b8).

1 Cause
=======

The check on the release build of commit 2b7c3e3 reads:

::

   FAIL  lsf_part: 258 launch registers within 100 um of their macro pins (10 beyond, worst 127.5 um at u_view_buffer.g_bank[1].u_port.port_addr[4]$_DFF_P_)
   FAIL  lsf_top: 348 launch registers within 100 um of their macro pins (20 beyond, worst 726.6 um at u_log3.port_bist_en$_DFF_PN0_)
   FAIL  lsf_top: 128 capture registers within 100 um of their macro pins (19 beyond, worst 519.0 um at u_log2.segment_word[13]$_DFF_P_)
   FAIL  lsf_top: 70 output registers within 100 um of their ports (6 beyond, worst 109.9 um at u_link_tx.out_data[12]$_DFF_PN0_)

There were three causes. In the partition, every register was placed
within 100 um but the last address registers of banks 0 and 1 at up to
99.7 um, and repair and legalization moved some by up to 28 um. At the
tables, the pull after the first global placement found no free site for
62 of the 476 registers among the placed cells and left them to the placer.
At the east ports, legalization moved six output registers by up to 10 um.

The channel between banks 0 and 1 has nine rows, which begin 45 um from the
pins. Each bank's 18 address and 7 enable registers have their pins within
33 um, opposite the other bank's. Placed first, they fill the middle of the
channel to 100 um, and four of them, then four write-data registers beside
them, found no site within 100 um in any order tried (by x, by crowding,
address and enables first).

2 Changes
=========

The table below lists the changes of commits b90c5a8 and 2c087b8.

==========================================  ==========================================
Change                                      Reason
==========================================  ==========================================
Capture registers first, then address and   The read path has 0.9 ns for its wire, the
enables, then the other launch registers,   launch paths about 4 ns
the most crowded first in each group
Partition launch reach 150 um, capture      Geometry of the channel's middle (section
100 um                                      1; implementation notes, section 16.1)
Registers past their reach after            Legalization moved registers placed near
legalization go to a free site within it,   the edge of their reach
or over other cells that a second
legalization moves aside
Tables' registers fixed at their pins       The interpolation now follows a register
before global placement                     stage, and the pull left 62 to the placer
Top ECO: setup margin of the repair on      With 0.15 ns, the path from
filled wires 0.15 to 0.25 ns (2c087b8)      ``u_link_rx.beat_data[57]`` to
                                            ``u_config.ctrl_data[14]`` lost 0.222 ns
                                            to fill and came out at -0.026 ns
==========================================  ==========================================

3 Results
=========

Every rule passes, and each fails once under ``make
check-floorplan-moved``. The table below compares the flow's own figures
(worst setup slack at the slow corner, hold at the fast corner, in ns) and
the own checks of the builds. The partition of commit 2c087b8 is that of
b90c5a8.

=====================================  ==================  ==================  ==================
Figure                                 2b7c3e3             b90c5a8             2c087b8
=====================================  ==================  ==================  ==================
Partition launch, worst distance       127.5 um, 10 over   147.2 um (150)      same
Partition capture, worst distance      93.9 um             85.4 um             same
Top launch, worst distance             726.6 um, 20 over   72.6 um             same
Top capture, worst distance            519.0 um, 19 over   30.3 um             same
Top output, worst distance             109.9 um, 6 over    75.5 um             same
Top input, worst distance              70.4 um             74.1 um             same
Partition, placed                      +0.499              +0.672              same
Partition, clock tree                  +0.197              +0.246              same
Partition, global route                +0.068              +0.127              same
Partition, final                       +0.138 / +0.055     +0.154 / +0.057     same
Top, placed                            +0.198              +0.332              same
Top, clock tree                        +0.028              -0.002              same
Top, global route                      +0.158              +0.349              same
Top, final                             +0.250 / +0.058     +0.196 / +0.072     +0.196 / +0.071
Partition with fill, setup slow        +0.080              +0.048              same
Top with fill, setup slow              +0.074              -0.026              +0.041
Partition cell area, final             666,621 um2         664,139 um2         same
Top cell area, final                   455,817 um2         451,484 um2         451,457 um2
=====================================  ==================  ==================  ==================

The fill figures of commit 2b7c3e3 are those of run closure-1 on the same
layout. The top's slack after its clock tree, on estimated wires, fell to -0.002 ns
(two endpoints), which repair at global route lifts to +0.349 ns. It is
listed in ``signoff/pending`` for the continuous integration's check of
that stage.

4 Not run
=========

Sign-off was not run on this build. The release build (run release-6)
repeats it from a clean clone.
