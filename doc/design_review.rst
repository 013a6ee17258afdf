=============================
Jewelweed-LSF design review
=============================

The architecture plan was reviewed against the requirements before design work
started, and the specification work and a second reading of the plan added
further cases. Each row gives the failing case, its severity, the fix in the
specification and the test or run that covers it. The runs named are those of
the top-level testbench (verification plan, section 2) unless a flow run is
named.

1 Findings on the plan
======================

The table below holds the findings on the architecture plan.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
DR-1   serious   A current-view store of three channels is         Rings of four channels for the current and      Run ramp_forced (ramp count
                 overwritten while queued windows still read it,   previous view, a slot refilled only after its   2000 + 64c + row, 3x3 and wide
                 so rows 15, 16, 31, 32, 47 and 48 come out        last window has issued (specification,          forced) and the slot assertion
                 wrong.                                            section 2).                                     in the column store
DR-2   moderate  Reading column c+1 during channel c never reads   Columns 0 and 1 are read during channel 0       Run ramp_forced, second view
                 previous-view column 0, so channel 1's wide       (specification, section 6).                     with the wide class forced
                 neighborhoods take stale samples.
DR-3   moderate  One reciprocal for three neighborhood sizes       Rank range, kept count and reciprocal chosen    Run ramp_forced, flat-field
                 scales a 3x3 mean wrongly (flat field of 1000     per class, pads centre the samples              views (count 1000, I0 4000),
                 read as 500).                                     (specification, section 4).                     each class forced
DR-4   serious   Output beats packed in closing order leave a      Lane-aligned beats with ``out_keep``, one       Run control (READ after beat
                 beat short, and a mid-view READ then deadlocks.   beat per issue cycle, never held back.          165, VIEW after 1000 beats)
                                                                                                                   under the watchdog
DR-5   moderate  Row constants used at arrival but promised at     Row constants apply to samples accepted after   Run row_constants (GAIN write
                 window close.                                     the WRITE, tables and REF to windows closing    after beat 163)
                                                                   after it (interface, section 5).
DR-6   serious   BIST crossing from ``tck`` starts over live       Drain first, ``in_ready`` low during BIST, two  Run bist_midview, and the
                 traffic, breaks the macro's A_BIST_EN rule and    idle cycles around each A_BIST_EN edge, buffer  engine's unit test of the idle
                 leaves zeros as the previous view.                invalid and tables_stale afterwards.            cycles
DR-7   moderate  A level start request lets ``rst_n`` alone        Toggle request, reset by ``rst_n`` only         Runs reset_core, reset_test and
                 restart BIST, and ``trst_n`` alone cuts           (row R2-1).                                     reset_min
                 A_BIST_EN mid-access.
DR-8   serious   The bank stack does not fit the partition with    Upper banks face each other across a 120 um     Partition floorplan and
                 routable channels.                                channel, 40 um halos counted against the row    placement run, floorplan check
                                                                   budget, outline from the synthesized area.      in CI
DR-9   moderate  Three compare-exchange layers a stage leave no    Two layers a stage.                             Placed slow-corner timing of the
                 margin at the slow corner.                                                                        partition, latency figure of the
                                                                                                                   workload run
DR-10  moderate  BIST on all 16 macros at once draws about three   One bank a partition at a time with the four    Assertion in lsf_mbist_ctrl (at
                 times their functional current.                   tables, eight macros at most.                   most one bank a partition), run
                                                                                                                   mbist
=====  ========  ================================================  ==============================================  ================================

2 Second reading of the plan
============================

The table below holds the cases of a second reading of the plan. Both held for
the plan as written and are fixed in the specification.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
R2-1   serious   After one BIST run the toggle and its ``clk``     The toggle and its ``clk`` copies are reset by  Runs reset_core and reset_test
                 copies are 1. ``trst_n`` alone clears the toggle  ``rst_n`` only, released through a              (each reset alone after one BIST
                 and ``rst_n`` alone clears the copies, and        synchronizer in each domain, and ``trst_n``     run), and the control unit test
                 either makes an edge that starts BIST.            never touches them (specification, section 9).  that fails with the toggle on
                                                                                                                   ``trst_n``
R2-2   serious   BIST in mid-view leaves the columns already       buffer_valid comes back only when a view        Run bist_midview (BIST after 2000
                 passed holding BIST patterns, but the view        whose VIEW word was accepted after BIST         beats, then two more views)
                 completes and would mark the buffer valid.        completes (specification, section 6).
=====  ========  ================================================  ==============================================  ================================

3 Cases added by the specification
==================================

The table below holds cases found while writing the specification.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
S-1    moderate  Channel 255 completes with the view's last beat,  The view buffer writes channel 255 in the       Run ramp_forced, second view
                 so a write schedule driven by later beats never   cycles after the last beat, and ``flt_idle``    with the wide class forced
                 stores it.                                        waits for that write.                           (channel 254's neighbors)
S-2    minor     A VIEW with no data beats would discard a valid   A VIEW after 0 beats is no abort and keeps      Run control (VIEW after VIEW)
                 previous view.                                    the buffer's state.
S-3    minor     A blend weight above 256 would push the output    Weights above 256 are stored as 256.            Run random (weight writes)
                 beyond the mean.
S-4    moderate  A WRITE offered while BIST is requested could be  Control words are taken either before the       Run bist_midview (GAIN write
                 lost or half applied.                             BIST drain or after BIST ends.                  pending at the request)
=====  ========  ================================================  ==============================================  ================================

4 Cases found in layout
=======================

The table below holds cases that the whole sign-off runs, the project's own
checks and the closure runs found in the power, clock, timing and layout
plans. They change the implementation of the plan, not its function.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
L-1    serious   The ring's north and south sides meet TopMetal1   Each partition supply strap is carried across   Sign-off ir check and the
                 only at the die corners, so the VDD tap at the    the margin to its ring side over a via array.   power-figures check, runs
                 middle of the north edge feeds nothing and the    TopMetal1 straps over the partitions can't be   signoff-2 and signoff-3
                 top drops 1.81% at workload power (limit 1.0%).   drawn, since the abstract obstructs the layer.
L-2    moderate  Partition timing views written before routing     The views are written from the routed           Flat timing check against the
                 miss the hold buffers at the ``smp_`` inputs, so  database with its parasitics, one corner a      top's own timing
                 the top reads into-partition setup 0.55 ns        session.
                 better than flat timing.
L-3    moderate  The tree balances a partition's clock pin         A delay buffer at each partition clock pin      Clock tree check (mean offset
                 against the latest flop of its view, so the       until the mean flop arrival is within 0.05 ns   0.112 ns slow, 0.007 ns fast)
                 partitions' flops run 0.177 ns early on the       of the top's at both corners.
                 top's at the slow corner.
L-4    serious   The top's GDS fails the kit's density rules       A fill step after the stream of each level      Sign-off drc with the density
                 (Activ 29.6% and Metal1 to Metal5 9.8% to 26.5%   fills Activ, GatPoly and Metal1 to TopMetal1    rules at the top, and the own
                 of the die against a minimum of 35%, windows      outside the banks, tables and their halos. The  density measure before and after
                 down to 4.0% against 25%).                        top fills TopMetal2 over the partitions and     (run density-1)
                                                                   every layer in the spine, channel and margins.
L-5    minor     The top's antenna check was taken to be blind to  The abstract did carry them. The partition LEF  Sign-off antenna check at the
                 the partitions' pins, and sign-off's check reads  now carries values measured on the routed       top, and spoiled LEFs that the
                 only a pin's gate and diffusion areas, not the    database, and the diodes beside top gates that  flow's check flags (run
                 partition's own metal on the net.                 partition outputs drive stay.                   antenna-1)
L-6    moderate  Flop arrivals spread 0.244 ns in the partition    Tree wires capped at 500 um and the partition   Clock-tree check, runs clock-1
                 and 0.237 ns at the top at the slow corner,       tree balanced on a trial global route (0.220    to clock-3. Open in
                 against the plan's 150 ps, because routed clock   ns). The top keeps its tree. Listed as open     ``signoff/pending``
                 wires follow the builder's estimates poorly.      after three attempts.
L-7    moderate  The flow read 0.3 ns more setup slack than        Each routed stage is extracted as sign-off      Sign-off slack check against the
                 sign-off at the slow corner (nominal parasitics   extracts, per corner, cells take sign-off's     flow's report on the same
                 at both corners, another Liberty revision), so    Liberty and output budgets count as sign-off    database, runs correlation-1 to
                 it repaired to a 0.5 ns margin.                   counts them. Margins 0 and 0.05 ns.             correlation-4
L-8    minor     The spine has no Metal5 straps, against the       None. Its heaviest via stack carries 5.8% of    Power-figures check (via stacks
                 plan's layer plan for the top, where the spine's  the DC limit and Metal5 is 23.1% used. A trial  near each tap, Metal5 use), run
                 buses and the heaviest tap currents meet.         pair of straps gained 0.15 mV and cost tracks.  grid-1
=====  ========  ================================================  ==============================================  ================================

5 Cases found in verification
=============================

The table below holds cases raised after RTL freeze by the bench runs and by
a reading of the register map against the flow control.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
V-1    minor     STATUS.bist_running is never seen set during a    Bit 3 of STATUS is reserved and reads 0. The    Open in the bench, which stops
                 run, because a READ is answered after its drain   running flag is read in MBIST_STATUS of the     data before each request. A run
                 and BIST holds ``in_ready`` low from its drain    test access port (interface, sections 4, 6).    with a READ of STATUS waiting
                 to its end. A READ already waiting for its drain                                                  for its drain at the request
                 when a request arrives sees it set for a run                                                      read 0x0D before the change and
                 that has not started, at a clock phase.                                                           0x05 after it
V-2    minor     Random runs failed in the Verilator build alone   Testbench defect. That build read the           Every case at three seeds in
                 before the testbench streams were changed, with   ``out_ready`` stream's state through an inout   both builds with equal summary
                 ``in_ready`` low for 2000 cycles, and the cause   argument as 0, so ``out_ready`` was high one    lines (verification plan,
                 was not found.                                    cycle in 101. The streams return their state.   section 1.5)
                                                                   No race in the clock gate models, so no RTL
                                                                   change.
=====  ========  ================================================  ==============================================  ================================

6 Release 1.1 review
====================

Release 1.1 extends clock gating to the register groups that hold their value
for most cycles. The change was reviewed against the requirements and the
architecture plan, section 8, with mode changes worked through the RTL of
release 1.0.
The table below holds the findings. Each failing case of DR-11 to DR-14 was
reproduced on a copy of the RTL with the faulty gate, and the unit test or
testbench named last in its row failed on it. DR-15 concerns the power
budget and is covered by runs.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
DR-11  moderate  With the whole BIST controller gated off outside  The synchronizer, ``toggle_seen``, state and    Runs mbist and bist_midview, and
                 a run, the toggle synchronizer and                pulse flops stay on the free clock. Only        the BIST control unit test
                 ``toggle_seen`` stop as well. MBIST_START flips   ``fail`` and ``signature`` are gated, by        (status 0 with the controller
                 the toggle, no request is seen and MBIST_STATUS   ``bist_mode`` (specification, section 9).       gated whole)
                 never shows done.
DR-12  serious   No register of the top's configuration unit is    Each group has its own load. Fields follow      Every run opens with a VIEW,
                 written by a WRITE. Gated by the write enable, a  ``command_valid``, counters their increments,   registers reads the counters and
                 VIEW never reaches the reference state,           REF its load and ``tables_stale`` its set or    REF, and the top smoke unit test
                 ``command_done`` never pulses and ``in_ready``    clear. State machine and pulses are ungated.    (22 errors with the fields
                 stays low.                                                                                        behind the write enable)
DR-13  serious   Behind the write enable the partition's read      The response is gated by the read that the      Run registers, the partition
                 response (``cfg_rvalid``, ``cfg_rdata``) never    partition answers and by ``cfg_rvalid``, so     testbench (WRITE meeting READ in
                 loads an answer, so a READ of T_WIDE after a      that both return to zero one cycle after an     both orders) and the partition
                 WRITE of 0x0200 returns 0.                        answer.                                         register unit test
DR-14  serious   A gate that closes on the edge that sets a flag,  BIST data and results are gated by the          Expected signatures in run
                 such as one enabled by ``running`` or by the      registered ``bist_mode``, which stays high      mbist, a second BIST in the
                 engine's march, leaves ``bist_end`` or            until after their last update. The read flags   partition testbench that must
                 ``tables_stale`` set and ``read_captured`` at 1   and ``bist_end`` stay on the free clock.        repeat the first signature, and
                 into the next bank, which spoils every good                                                       STATUS.tables_stale read as 0
                 partition's signature.                                                                            after BIST and a table reload in
                                                                                                                   the top smoke unit test
DR-15  serious   Gating alone saves at most 4.65 of the 5.62 mW    Both trees are built again from their sinks,    Run breakdown-1 closes both
                 that the partition's goal needs, and about 22 of  leaves filled towards the fanout limit at a     rows on paper before the RTL
                 the 28.3 mW that the top's needs, before the      150 ps slew, so that each level's clock power   change, runs clock-4 to clock-6
                 flops that stay clocked and the new gates. The    falls by at least a quarter (8.46 to 6.3 mW in  measure the trees, and the
                 tree rebuild had no figure.                       a partition, 6.29 to 4.7 mW at the top).        power goals of sign-off
=====  ========  ================================================  ==============================================  ================================

7 Release 1.2 review
====================

Release 1.2 adds SAT_COUNT to the top as a functional ECO on the routed
database of release 1.1 (specification, section 9; interface, sections 4
and 5). The plan of the change was reviewed against the requirements and
the architecture plan, with the drain and the clock tree of release 1.1
worked through cycle by cycle. The table below holds the findings.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
DR-16  serious   The count flops sit beside VIEW_COUNT, whose      The count has a gate of its own, opened by a    Idle part of the sat_count case
                 gated leaf is nearest. Hung on it, the count is   nonzero sum or a VIEW, with ``scan_en`` as its  (755 after 300 idle cycles), the
                 clocked only at the clear, so a view with 100     test enable. Flags and sum run on the           ECO's equivalence check and the
                 values of 0xFFFF reads 0. A flag behind a lane's  free-running clock. The ECO adds leaf buffers   clock-tree check of the ECO
                 value gate holds its last 1, and the sum adds it  on ungated branches, chosen by free fanout.     level
                 in every idle cycle. Sixteen new flops on one
                 leaf break its fanout of 8.
DR-17  serious   The last beat of a view holds 0xFFFF in lane 3.   The flags and the sum are part of the drain of  Parts of the sat_count case that
                 The flag reaches the sum a cycle after the value  VIEW, WRITE, READ and BIST start, which waits   READ, or VIEW and READ, at once
                 leaves and the count a cycle later, while a       while either is nonzero (at most two cycles a   after saturated last beats, seen
                 drain that tracks values only lets a READ act     drain).                                         to fail on a copy with the count
                 first and miss it, and lets a VIEW clear with                                                     a cycle later
                 the sum in flight, so the value is lost or
                 counted in the next view.
DR-18  serious   Every free site of the 1.1 top holds fill. With   Fill, tap and antenna cells are exceptions by   The frozen check and its figures
                 the start cells locked the new cells have no      class. The ECO takes fill out, places, buffers  in the ECO level's sign-off, and
                 site, taking fill out counts as removed start     long nets, clocks, stitches scan, routes,       the router's unrouted-net and
                 cells, and repeaters for the new nets inserted    extracts, repairs timing and antennas, fills    DRC checks in CI
                 after refill find no site and leave nets          again and extracts. Only the changed logic is
                 unrouted.                                         synthesized and tied to existing nets.
DR-19  moderate  Every VIEW clears and a view gives at most        A 14-bit count without a stop, read with bits   A view of 16,256 saturated
                 16,256 values, so a 16-bit count with a stop at   [15:14] at 0.                                   values in the sat_count case,
                 0xFFFF never stops. Its branch cannot be                                                          and coverage and mutants of the
                 covered, and a mutant that removes it survives.                                                   patched RTL
=====  ========  ================================================  ==============================================  ================================

The fix of DR-17 cannot be seen at the ports on its own. The drain of
release 1.1 already waits until the output queue has sent its last word,
and a saturated value leaves the queue no earlier than the count has taken
it, so a copy without the flags and sum in the drain passes every case and
only raises ``in_ready`` a cycle sooner. The mutant that removes them
survives for that reason (verification plan, section 10).

8 Release 1.3 review
====================

Release 1.3 builds both levels again from RTL that holds SAT_COUNT, with the
clock structure of the implementation document, sections 5 and 14.
The clock plan was reviewed against the requirements and the figures of
release 1.2, with the port budgets worked through at the slow corner. The
table below holds the findings.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
DR-20  none      The top's flops, ``out_*`` registers included,    None. Port budgets count from the mean clock    Sign-off's port budgets and
                 arrive with the partitions' flops, 4.37 to 4.68   arrival at the level's registers, so launch     clock check at every corner, and
                 ns after ``clk`` at the slow corner. Counted      and reference move together, and sign-off       the insertion delay at the port
                 from the pin, 1.05 times that arrival plus        holds port registers within 2% of the period    registers in the integration
                 clock-to-output and the east route exceeds the    of that mean. An early branch for ``out_*``     notes
                 3.66 ns that the 3.9 ns output delay leaves.      would fail it. The chip must match the top's
                                                                   insertion at its own registers.
DR-21  medium    Spread and insertion were quoted from different   Arrival is the midpoint of early and late       The clock-tree check, which
                 measures: ranges of the earliest early and        with the 5% derates at the slow corner with     reports arrival, spread,
                 latest late arrival, spreads of midpoints. The    slow parasitics. Spread is latest less          insertion and the four pin
                 150 ps target had no defined measure.             earliest over every flop of one instance of a   arrivals by that definition, seen
                                                                   level, and insertion is that range.             to fail on a tree with one
                                                                                                                   branch delayed
DR-22  low       Carried into a respin, the ECO's goals (no start  The locked limits, the power goals of release   Sign-off configurations of
                 cell moved, the partition's files unchanged, at   1.1 and 1.2, the bench goals and every own      ``lsf_part`` and ``lsf_top``
                 most 800 cells added) fail by design, since the   check carry over. The ECO's goals retire with   with the goals of release 1.3,
                 partition's clock pin moves and every cell is     the ECO level.                                  and no ECO configuration
                 placed again.
=====  ========  ================================================  ==============================================  ================================

9 Release 2.0 review
====================

Release 2.0 runs the same function at 144 MHz (implementation document,
section 15). The plan of the speed grade was reviewed against the
requirements, with its budgets worked through at the slow corner. The table
below holds the findings.

=====  ========  ================================================  ==============================================  ================================
Id     Severity  Failing case                                      Fix                                             Covered by
=====  ========  ================================================  ==============================================  ================================
DR-23  medium    The grade kept the power goals of releases 1.1    The goals of release 2.0 replace every earlier  Sign-off's power check against
                 and 1.3, set at 128 MHz, beside new ones, and     power goal. Each is release 1.3's figure times  the 2.0 goals, and the release
                 release 1.3 at 144 MHz with the same energy a     144/128 plus clock power for the added          run's table of power and clock
                 cycle lies within 0.01 mW of them, while one      registers, 0.6 mW a partition and 1.0 mW at     power against release 1.3
                 always-clocked 20-bit stage costs 0.12 mW.        the top (22.9, 120.5, 6.0 and 5.2 mW).
DR-24  medium    With ``A_BIST_CLK`` off the bank's early net, a   ``A_BIST_CLK`` of every macro is on the net of  The clock-tree check, which lists
                 BIST read takes 6.45 x 1.05 + 0.10 + 0.25 =       its ``A_CLK`` (verification plan, section       both pins' nets for all 16
                 7.12 ns against 6.944 ns, yet mode ``mbist``      9.2).                                           macros, seen to fail on a copy
                 times it from ``A_CLK`` with the lead, since                                                      with one bank's ``A_BIST_CLK``
                 the Liberty times ``A_DOUT`` from ``A_CLK``                                                       moved
                 alone.
DR-25  low       With the enables driven straight from scan        One ``test_mode`` gate on ``A_MEN``,            The scan shift check, which
                 flops and the bank clock free, the                ``A_BIST_MEN`` and ``A_BIST_EN`` after their    holds every macro enable low in
                 ``A_BIST_EN`` flop toggles with chain data while  registers (verification plan, section 9.3).     shift, seen to fail with the gate
                 an ``A_MEN`` flop holds a 1, so the macro is                                                      opened on one macro
                 accessed as its BIST select changes.
DR-26  low       The bench measures 23 cycles at ``WIDE_SAMPLES``  At most three stages are added on the           The bench's latency figure (25
                 10, but the budget is 25 cycles at the planned    window-to-output path, and the specification's  cycles), and the specification's
                 width of 18, so four added stages give 27 on the  latency table gives both widths (25 and 27      latency table at both widths
                 bench and 29 at 18, over the bound of 28.         cycles with the two stages added).
=====  ========  ================================================  ==============================================  ================================
