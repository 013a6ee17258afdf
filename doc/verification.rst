==================================
Jewelweed-LSF verification plan
==================================

The top-level testbench ``tb_lsf_top`` drives one instance of ``lsf_top``
(``dut``) at its ports only and checks every output word against the expected
output of the reference model. It is written from the specification and the
interface document, not from the RTL. One run simulates one case of
``tests/cases`` (a ``NAME.stim`` stimulus and a ``NAME.exp`` expected list,
whose format is given in the README of that folder). A run passes when its last
line is ``BENCH PASS``. Any failed check prints an ``ERROR`` line with the case,
the clk cycle and the lane, stimulus line, expected and received value where
they apply, and the run then ends with ``BENCH FAIL``.

1 Testbench
===========

1.1 Run settings
----------------

A run is selected by plusargs. The table below lists them.

==================  ==========================================================
Plusarg             Meaning
==================  ==========================================================
``+test=NAME``      Case to run, read from ``tests/cases/NAME.stim`` and ``.exp``
``+seed=N``         Seed of every random choice of the run
``+period_ns=P``    Period of ``clk``, 7.8125 ns when absent
``+cases=DIR``      Other folder for the case files
``+gaps=N``         Input gap rate in percent, in place of the case's own
``+ready_high``     Holds ``out_ready`` high in any case
``+ready_random``   Drives ``out_ready`` at random in any case
``+trace``          Prints every accepted input and output word
==================  ==========================================================

The last five are for debugging a failing case and are not used in the runs of
section 2. Every random choice comes from the testbench's own generators seeded
by ``+seed``, so a run repeats exactly in either simulator.

1.2 Clocks and resets
---------------------

``clk`` runs at ``+period_ns``. ``tck`` runs at 50 ns and starts at a seeded odd
offset in picoseconds, so its edges drift against ``clk``. Every run starts
with both resets asserted together at a random point of a ``clk`` cycle. The
reset cases use the minimum lengths of the interface document, section 7 (4
``clk`` and 2 ``tck`` cycles), and the other cases twice those. A reset line of
the stimulus is placed at a random phase one to four cycles after the last word
before it was accepted, so that values are still in flight.

1.3 Input and output
--------------------

Data and control words are offered in stimulus order, and ``in_valid`` stays
high until each word is taken. Between words the testbench inserts gaps at the
run's gap rate, of 1 to 6 cycles and one in 25 of 20 to 79 cycles.
``out_ready`` is either held high or driven in random bursts, high for 1 to 48
cycles and low for 1 to 16, with one low stretch in 40 lasting 100 to 399
cycles so that the output queue fills and ``in_ready`` must fall.

1.4 Comparison
--------------

Each lane's values and the control words form separate queues, compared in the
order of the expected list. A control word is a barrier: a value listed after a
control word must not leave before it, and a value listed before it must not
leave after it. At each ``rst_n`` assertion that stands for a reset barrier, the
expected entries ahead of the barrier that have not left are counted as lost and
skipped. Any word after its queue is exhausted is an error, and every entry
still expected at the end of the run is reported as missing.

A watchdog ends the run with an error when no word moves and no scan runs for
30000 cycles outside a BIST run, or when the run passes 20000 cycles plus 8 for
each stimulus line, 40000 for each BIST line and 5000 for each reset line. A run
also stops after 1000 errors.

The latency of a value is counted from the ``clk`` cycle in which its closing
data word (the stimulus line named in the expected list) was accepted to the
cycle in which the value is accepted at ``out_*``. The view time is counted
from one accepted ``VIEW`` word to the next.

1.5 Simulators
--------------

The bench runs in the sign-off's Verilator build, which models the kit's clock
gate from its Liberty function, and in the project's four-state simulator
with the kit's cell models (``tools/README.rst``). Before commit 1d0e2e2 the
random runs failed in the Verilator build alone, with ``in_ready`` low for
2000 cycles. The cause lay in the testbench. That build read the state of the
``out_ready`` stream, passed from a module variable as an inout argument, as
0, and the generator keeps 0 at 0, so ``out_ready`` was high for one cycle in
101, the output queue filled and ``in_ready`` fell by design (interface
document, section 5). The same bench passes in the other simulator, and the
current streams return their state. Both clock gate models hold the enable in
a latch that is open only while ``clk`` is low and AND it with ``clk``, so
gated and ungated flops take the values from before the same edge, and no race
was found. Every case ran at its own seed and at seeds 100 and 200 higher (36
runs) in both builds at commit d6b1ed3. All passed, and each pair printed the
same summary line.

2 Runs
======

The table below lists the runs, one for each case and a second one of the
random case. The plusargs are those given
to the testbench, with ``+period_ns`` added last. The runs ``reset_min`` and
``mbist`` also ask the sign-off build for a random start state of every
register and memory (``+verilator+rand+reset+2``).

==========================================  ======  =========  ==========================================  ======================
Plusargs                                    Gaps    out_ready  Content                                     Covers
==========================================  ======  =========  ==========================================  ======================
``+test=workload +seed=1``                  none    high       Four views at full rate, every sample       Throughput, latency,
                                                               taking the wide neighborhood                DR-9, activity for
                                                                                                           power
``+test=random +seed=2``                    20%     random     Three views of mixed counts, WRITE and      S-3, output hold and
                                                               READ in mid-view, single and back to back   queue full
``+test=ramp_forced +seed=3``               10%     high       Ramp views with FORCE 2 and 3, flat views   DR-1, DR-2, DR-3, S-1
                                                               with each class forced
``+test=control +seed=4``                   20%     random     Data outside a view, unknown opcodes, VIEW  DR-4, S-2
                                                               after 1000 beats, READ after beat 165,
                                                               VIEW after VIEW, counter reads
``+test=row_constants,sat_count +seed=5``   10%     high       Row gain and noise writes after beat 163,   DR-5, DR-16, DR-17,
                                                               then SAT_COUNT over views with saturated    DR-19
                                                               values (section 10)
``+test=bist_midview +seed=6``              10%     high       BIST after 2000 beats with a WRITE          DR-6, R2-2, S-4
                                                               pending, table reload, two more views
``+test=reset_core +seed=7``                20%     random     ``rst_n`` alone in mid-view after a BIST    DR-7, R2-1
                                                               run, data offered through the reset
``+test=reset_test +seed=8``                20%     random     ``trst_n`` alone in mid-view after a BIST   DR-7, R2-1
                                                               run, TAP access right after
``+test=reset_min +seed=9``                 20%     random     Both resets at minimum length, alone and    DR-7, minimum reset
                                                               together, in each cycle of a BIST request   lengths
                                                               transfer
``+test=mbist +seed=10``                    none    high       A BIST run straight after reset from a      DR-6 (in_ready), DR-10
                                                               random start, table loads, a second run     (run only), BIST
                                                               without a reset between, a short view       engine reset
``+test=random +seed=11``                   20%     random     The random case again with other gaps and   As the first random
                                                               ``out_ready`` bursts                        run
``+test=registers,sat_carry,stall_full``    20%     random     Every register written and read back,       Register map, unused
``+seed=12``                                                   each address bit flipped, unused bits of    fields, drain after a
                                                               control words set, READ after data words    single data word,
                                                               that close windows, then the sat_carry      SAT_COUNT carries,
                                                               case (section 10.4), then a view offered    queue threshold
                                                               with no gaps and five ``out_ready`` holds
                                                               of 33 to 400 cycles (stall_full)
==========================================  ======  =========  ==========================================  ======================

The limits on latency (28 cycles) and view time (4200 cycles) are errors in
the workload run. The latency limit is also an error in every run with
``out_ready`` held high, input gaps included. The workload run prints the
figures below.

=========================  ==================================================
Figure                     Meaning
=========================  ==================================================
``view_cycles``            Longest time between two accepted VIEW words
``latency_cycles``         Worst latency of any value
``workload_start_ns``      Time of the first accepted VIEW word
``workload_end_ns``        Time of the last value, the end of the power window
``cycles``                 Length of the run in ``clk`` cycles (every run)
=========================  ==================================================

The partition testbench ``tb_lsf_part`` drives one partition at its own ports
and checks every filtered value against a model of its own, together with the
read response timing and ``flt_idle`` in every cycle. It runs eight views with
forced and chosen classes, mid-view writes, a BIST pause, an abort and a reset.
After the seventh view it presents a WRITE and a READ of one register in
consecutive cycles in both orders and runs the access order cases of section
3.7, resets the partition in the cycle after a
READ, cuts a BIST run by a reset and then runs BIST again, whose signature must
equal the first run's. It then shifts for 64 cycles with ``scan_en`` and
``test_mode`` high and resets through the bypass. With ``test_mode`` still
high it writes GAIN of row 5 in the first cycle after that reset and reads it
back, and after a functional reset it runs the eighth view from the reset
values. It reads back the registers after the first reset and after
the reset in view 6 (section 3.6).
``+part=Q`` selects the partition number, and ``+verdict=BENCH`` makes its last
line ``BENCH PASS`` or ``BENCH FAIL``, so that it can run as an extra bench of
the partition's sign-off (``+part=0``, ``+part=1`` and ``+part=3``).

3 Checks
========

3.1 Port rules
--------------

Every run checks the rules of the interface document in the table below, in
every cycle from the second ``clk`` edge of the first reset on. The first edge
is left out because, from a random start, a reset synchronizer that already
holds 0 clears its flops only at that edge in an RTL simulation.

=================================================  ===========================================
Rule                                               Check
=================================================  ===========================================
No transfer while ``rst_n`` is asserted            ``in_ready`` low at every edge during
                                                   ``rst_n`` and 0.2 ns after its assertion
``in_ready`` low 8 cycles after ``rst_n`` release  ``in_ready`` low at the first 8 edges
``out_valid`` low from reset to after release      ``out_valid`` low during ``rst_n`` and at
                                                   the first edge after release
Output held while ``out_ready`` is low             ``out_valid``, ``out_ctrl``, ``out_keep``
                                                   and ``out_data`` unchanged
``out_keep`` on control words                      All ones
No unknown control outputs                         ``in_ready``, ``out_valid``, ``out_ctrl`` and
                                                   the used bits of ``out_keep`` known
No BIST without a request                          ``in_ready`` never low for 2000 cycles
                                                   outside a requested run
=================================================  ===========================================

3.2 Test access port
--------------------

After the first reset each run moves the controller to Test-Logic-Reset by TMS
and reads IDCODE (0x14C53001) without an instruction scan and again after
loading IDCODE. It checks BYPASS and an unlisted code (0x5) as a one-bit delay,
and checks that every instruction capture ends in 01. It then scans through
the pause states. IDCODE is loaded in two halves around Pause-IR and read in
two halves around Pause-DR, a scan goes from Capture-DR straight to Exit1-DR
and must leave IDCODE selected, and BYPASS is loaded through Exit2-IR and
checked as a one-bit delay. Last, it updates MBIST_START with 0 and reads
MBIST_STATUS with done and running at 0. After every ``trst_n`` the
controller is given the two ``tck`` cycles of its release synchronizer, and the
first scan after them reads IDCODE.

3.3 Memory BIST
---------------

A BIST line of the stimulus is run as follows. The testbench stops offering
data words and requests the run by an Update-DR of MBIST_START with a 1. A
control word on the next line is offered either at once or up to 16 cycles after
the request, so that across seeds it is taken both before the drain and after
the run. From 2000 cycles after the request MBIST_STATUS is polled until done is
1 and running is 0, within 40000 cycles. The run then checks the items below.

* The fail flags are 0, or not 0 where the line expects a fail.
* ``in_ready`` was low for at least 10000 cycles in a row during the run.
* The four partitions' signatures in MBIST_SIG equal 0x3F6FF118 and the
  tables' 0x91DE3D48 (specification, section 10), and every passing run of a
  case gives the same five signatures.

After ``rst_n`` the status must read done 0 and running 0 once 100 cycles have
passed. After ``trst_n`` alone the status and signatures must read as they did
before it.

3.4 Resets within a transfer
----------------------------

In the reset cases a reset line directly after a BIST line is asserted in cycle
k of the request's transfer to ``clk``, counted in ``clk`` edges from the
falling ``tck`` edge in Update-DR, with k stepping from 0 to 7 over the case.
With ``rst_n`` in it no run may follow, and with ``trst_n`` alone the run must
complete and pass. In ``reset_min`` every other reset line with ``rst_n`` is
repeated eight times, once in each of cycles 0 to 7 of a fresh MBIST_START
request. The request for the first of them is scanned beforehand and parked in
Pause-DR, so that this reset meets traffic in flight, and the next word is
offered through the last of them. No run may follow any of these requests.

3.5 Clock gating
----------------

The register groups gated in release 1.1 (specification, section 9) load
exactly as before, so every run of section 2 passes unchanged. The cases below
were added to the unit tests and the partition testbench, which can drive the
ports that the top-level testbench holds. Each was seen to fail on a copy of
the RTL with the faulty gate that the last column names.

====================  ==============================================  ==================================
Test                  Cases                                           Fails with
====================  ==============================================  ==================================
tb_lsf_part_config    WRITE then READ of one register in the next     Read response gated by the write
                      cycle and the reverse, answer cleared in the    enable (686 errors). A gain gate
                      cycle after it whatever follows, reset in the   with its test enable tied low
                      cycle of a READ and a READ in the first cycle   (scan case)
                      after it, and one cycle of ``scan_en`` that
                      loads every gated register
tb_lsf_part           WRITE meeting READ at the ports, reset in       Read flags and results gated while
                      mid-read, BIST cut by a reset and a second      the engine marches (fail 110,
                      whole run with the first run's signature,       signature 0xEC05E3C2 against
                      scan shift with ``test_mode``                   0x17699E82)
tb_lsf_mbist_engine   Results held and clear ignored outside BIST     Gate always open (4 errors). Gate
                      mode, ``scan_en`` opening the data gate, reset  with its test enable tied low
                      in mid-run and a clean run after it             (2 errors)
tb_lsf_mbist_ctrl     BIST runs started from an idle controller       Synchronizer, ``toggle_seen`` and
                                                                      state behind the mode gate
                                                                      (MBIST_STATUS 0, 73 errors)
tb_lsf_top_smoke      STATUS after each of two BIST runs and after    ``tables_stale`` gate without its
                      a table reload, reset in mid-READ and a READ    set (2 errors). Fields behind the
                      in the first ready cycle, scan shift with       write enable (22 errors)
                      ``test_mode``
====================  ==============================================  ==================================

3.6 Gated register groups at the ports
--------------------------------------

Release 1.1 clocks the register groups that hold their value for most cycles
through gates, each enabled by its own load condition. The tests in the table
below check each such group at the ports, so they pass on the ungated and the
gated RTL alike. ``tb_lsf_top_bist`` drives ``lsf_top`` at its link and test
access ports and runs in ``make unit``. The partition's read-back cases are
part of the partition testbench.

===================  ================  ==========================================================
Test                 Bench             Checks
===================  ================  ==========================================================
Top read-back        tb_lsf_top_bist   Reset values of FORCE, the thresholds, the weights, and
                                       GAIN and NOISE of one row in each partition. T_WIDE after
                                       a WRITE of 0x0200. A READ offered in the cycle after a
                                       WRITE of its address returns the new value, and a WRITE
                                       offered in the cycle after a READ leaves the READ with the
                                       old one. Two READs back to back.
Partition read-back  tb_lsf_part       Every cycle of the ``cfg_`` bus is checked: an answered
                                       read shows ``cfg_rvalid`` and its data exactly 3 cycles
                                       later, and every other cycle shows ``cfg_rvalid`` low and
                                       ``cfg_rdata`` zero. All 16 own rows and the common
                                       registers are read back to back, with rows of the next
                                       partition between. WRITE and READ of one address meet in
                                       adjacent cycles in both orders. 400 random accesses
                                       follow, 15% of them after one idle cycle.
BIST from idle       tb_lsf_top_bist   MBIST_START after 50,000 idle cycles. MBIST_STATUS is
                                       polled from 2,000 cycles after the request until done is
                                       1 and running 0, within 40,000 cycles. Running must be
                                       read at least once, the fail flags must be 0, the
                                       signatures as in section 3.3, and ``in_ready`` low for at
                                       least 10,000 cycles.
Tables stale         tb_lsf_top_bist   STATUS reads 0x14 after each run (bist_done and
                                       tables_stale), and a table entry reads 0 after the
                                       first. STATUS reads 0x10 after the 1,024 entries are
                                       written again, and after a single entry is written
                                       following the second run. A flat view (count 1000, I0
                                       4000) through the rewritten tables gives the model's
                                       value in every lane. The second run, without a reset
                                       between, gives the first run's signatures.
Resets in a run      tb_lsf_top_bist   ``rst_n`` of 4 cycles 1 cycle after ``in_ready`` falls for
                                       a run's drain and 3,000, 8,000 and 14,000 cycles after
                                       (banks 0, 1 and 2), with a READ of STATUS offered through
                                       the reset. ``in_ready`` stays low through the reset and for
                                       8 edges after it, the READ is taken within 100 cycles more
                                       and returns 0x04, and no word from before the reset
                                       leaves. A run requested once the READ is answered
                                       completes with the specified signatures.
Resets in an access  tb_lsf_top_bist   ``rst_n`` of 4 cycles in each of cycles 0 to 11 after a
                                       WRITE of T_WIDE or a READ of GAIN is taken. A response to
                                       the READ may leave only before the reset, with the right
                                       data. The READ offered through the reset returns the reset
                                       value, and nothing else leaves.
===================  ================  ==========================================================

A WRITE and a READ never meet in one cycle. The top takes one control word a
cycle and acts on each only after its own drain, and the partition's bus
carries one access a cycle. The interface document gives the outcome of a
READ after a WRITE at the top (section 5), and the specification gives the
order on the partition's bus (section 11), which section 3.7 tests.

Each test was seen to fail on a copy of the RTL with one faulty gate, made in
the build folder and never committed. The table below gives the copies and
what failed. The runs used the release 1.0 RTL with the one file replaced.

==================  ======================================  ==================================================
File                Gate added                              Failure seen
==================  ======================================  ==================================================
lsf_part_config     Read response (``cfg_rvalid``,          Partition read-back: no answer to the first read
                    ``cfg_rdata``) enabled by the write     (GAIN of row 0 after reset), 486 errors in
                                                            partition 0. Top read-back: T_WIDE after reset
                                                            read 0 for 0x0100, 49 errors.
lsf_part_config     Read response enabled by the read       Partition read-back: ``cfg_rvalid`` high with no
                    alone, so ``cfg_rvalid`` never clears   read due, 893 errors in partition 0. Top
                                                            read-back: NOISE of row 50 read before its WRITE
                                                            returned 0xABC, 10 errors.
lsf_mbist_ctrl      ``bist_end`` enabled by ``running``,    Tables stale: STATUS 0x14 after the tables are
                    which closes on the edge that sets it   written again, expected 0x10, 3 errors.
lsf_mbist_ctrl      Request synchronizer and                BIST from idle: done not read within 40,572
                    ``toggle_seen`` enabled by ``running``  cycles, 20 errors.
lsf_mbist_engine    Read check pipeline enabled by the      BIST from idle: fail flags and the partitions'
                    macro access, which closes on the       signatures unknown, tables' signature
                    edge of the last read                   0xF331D431. The second run gave fail flags
                                                            0xF000, 20 errors.
lsf_mbist_engine    Read check pipeline enabled by start    Resets in a run: the runs after the resets in
                    or busy, its flops without reset        banks 0, 1 and 2 gave 0x1EB9B563 in every
                                                            partition, the last with fail flags 0x0249, 8
                                                            errors. The runs before the reset in bank 0
                                                            passed.
==================  ======================================  ==================================================

3.7 Access order on the partition bus
-------------------------------------

In the RTL both accesses pass the partition's input registers. A WRITE
presented in cycle t loads its register at the edge that ends cycle t+1, and
a READ presented in cycle t takes its value at that same edge, from the
registers as they stood before it. The answer then passes the partition's
output register and shows in cycle t+3. A READ in the cycle after a WRITE
therefore sees it with no cycle to spare, and a WRITE in the cycle after a
READ loads one cycle after the READ has taken its value. This is the order
that the specification gives, for the rows of the partition and for the
registers that partition 0 answers.

The partition testbench runs the cases below after the seventh view, each
for GAIN of row 6, NOISE of row 13, T_MID and W_WIDE of the partition under
test (20 cases). Every case writes a value that differs from the stored one
and ends with a READ in cycle 5 that must return it. ``cfg_rvalid`` and
``cfg_rdata`` are sampled at every rising edge of cycles 0 to 9, so that a
path from an input to ``cfg_rdata`` would also be seen, and each case prints
its own line, ``order CASE of ADDRESS: PASS`` or ``FAIL``. In partitions 1
to 3 the READs of T_MID and W_WIDE must stay unanswered. All 20 cases passed
in partitions 0 and 3 in the sign-off's Verilator build, as run by ``signoff
run signoff/lsf_part.toml --only design,bench,coverage -j 2`` at commit
ebb2463, with line and branch coverage unchanged (481 of 481 and 192 of
193), and in partition 1 in ``make unit``.

=====================================  =====  ====  ========================
Case                                   WRITE  READ  Answer in cycle READ + 3
=====================================  =====  ====  ========================
WRITE then READ 1 cycle later          0      1     Value written
WRITE then READ 2 cycles later         0      2     Value written
READ then WRITE 1 cycle later          1      0     Value before the WRITE
READ then WRITE 2 cycles later         2      0     Value before the WRITE
READ then WRITE in its answer cycle    3      0     Value before the WRITE
=====================================  =====  ====  ========================

Each case was seen to fail on a spoiled copy of the RTL. The copies were
made in the build folder from commit ebb2463, with the one file of the table
below replaced, and never committed. The partition testbench of that commit
ran against each copy in the project's simulator (``SIM_RUN``) with
``+part=0`` and ``+part=3``. The RTL itself passed both runs with all 20
cases. Each copy failed the cases of the last column, in partition 0 for all
four registers and in partition 3 for the two rows, and passed every other
order case. The last column gives the ERROR lines of the runs in partitions
0 and 3.

================  ==========================================  ===============================  ============
File              Change                                      Cases failed                     Errors
================  ==========================================  ===============================  ============
lsf_part_config   Answer read from copies of the registers    WRITE then READ 1 cycle later    13 and 11
                  loaded one cycle late
lsf_part_config   Answer read from copies loaded two cycles   WRITE then READ 1 and 2 cycles   25 and 19
                  late                                        later, and the READ in cycle 5
                                                              of the answer cycle case
lsf_part_config   ``cfg_rdata`` replaced by the write data    READ then WRITE 1 cycle later    15 and 11
                  while ``cfg_rvalid`` is high and a WRITE
                  of the answered address is present
lsf_part          Port ``cfg_rdata`` replaced by the          READ then WRITE 2 cycles later   6 and 3
                  registered write data of a WRITE of the
                  answered address
lsf_part          Port ``cfg_rdata`` replaced by              READ then WRITE in its answer    6 and 3
                  ``cfg_wdata`` of a WRITE of the answered    cycle
                  address at the ports
================  ==========================================  ===============================  ============

On the first three copies the read-back cases of section 3.6 and the WRITE
meeting a READ in consecutive cycles failed as well. On the last two only the
random accesses of the read-back cases failed, at two accesses in partition 0
and one in partition 3, so the order cases are the ones that hold each order.
A copy that takes the answer one cycle late still passes the cases in which
the WRITE follows the READ, because that WRITE loads a cycle after the READ
has taken its value. The last three copies therefore pass the written data
into a pending answer.

4 Review findings
=================

The table below shows how each finding of the design review is covered at the
top level. Findings that the testbench cannot observe at the ports are named
with the test that must cover them instead.

======  ===================================================================
Id      Coverage
======  ===================================================================
DR-1    ramp_forced, every value compared on ramps unique to each row and
        channel with the 3x3 and wide classes forced. The slot assertion lies
        in the column store, not in this testbench.
DR-2    ramp_forced, second view of each ramp with the wide class forced
DR-3    ramp_forced, flat views with each class forced
DR-4    control, READ after beat 165 and VIEW after 1000 beats under the
        watchdog, with output order checked against the model
DR-5    row_constants, compared value by value
DR-6    bist_midview (drain, ``in_ready`` low, pending WRITE, buffer and table
        state afterwards). The macro's rule on access around A_BIST_EN is
        inside the design and is left to the memory BIST unit tests.
DR-7    reset_core, reset_test and reset_min, observed through MBIST_STATUS
        and ``in_ready``. A_BIST_EN itself is not visible at the ports.
DR-8    Not a function, covered by the partition floorplan runs
DR-9    Latency figure of the workload run, together with slow-corner timing
DR-10   mbist runs the BIST. The limit of eight macros at a time is an
        assertion inside the BIST control and is not visible here.
R2-1    reset_core and reset_test, each reset alone after one BIST run
R2-2    bist_midview, the two views after the interrupted one
S-1     ramp_forced, channel 254 of the second views
S-2     control, VIEW after VIEW
S-3     random, weight writes above 256
S-4     bist_midview, GAIN write offered at the request
DR-11   mbist and bist_midview, each a BIST start from an idle controller,
        and tb_lsf_top_bist, BIST from idle after 50,000 idle cycles
        (section 3.6)
DR-12   every run, each opening with a VIEW, and registers, which reads the
        counters and REF
DR-13   registers, READ after reset and after WRITE. The WRITE meeting a
        READ in consecutive cycles is tested at the partition's ports
        (section 3.5), read-back in tb_lsf_top_bist and tb_lsf_part
        (section 3.6), and the access order on the partition's bus in
        tb_lsf_part (section 3.7).
DR-14   mbist, expected signatures, and the BIST run on the final netlists
        (section 9). STATUS.tables_stale after BIST and a table reload is
        tested in the top smoke unit test (section 3.5) and in
        tb_lsf_top_bist with the second run's signatures (section 3.6).
DR-16   sat_count, READ after 300 idle cycles and every READ after
        saturated values (section 10.2)
DR-17   sat_count, READ and VIEW at once after a last beat of 0xFFFF and a
        READ at once in mid-view (sections 10.2 and 10.3)
DR-18   Not a function, covered by the frozen check of the ECO's sign-off
DR-19   sat_count, a view of 16,256 saturated values
DR-21   Not a function, covered by the clock-tree check (section 9.1)
DR-24   Not a function, covered by the macro clock pins of the clock-tree
        check (section 9.2)
DR-25   Not visible at the ports, covered by the macro enables of the scan
        shift check (section 9.3)
======  ===================================================================

5 Not covered
=============

The testbench does not check the following.

* Any internal signal, including the macros' A_BIST_EN and the number of macros
  under test at a time. The BIST run on the final netlists (section 9) counts
  both at every macro.
* A BIST run that finds a fault. No case injects one; the planted-fault
  script covers it with a faulty bank model, on the RTL and on the final
  netlists.
* The two ``tck`` cycles after ``rst_n`` release in which an MBIST_START update
  is ignored.
* The scan chains and ``test_mode``, which are held at 0. They are covered by
  the scan shift simulation.
* Throughput and latency with ``out_ready`` driven at random, where neither has
  a limit.
* ``clk`` slower than ``tck``. Every run keeps ``clk`` at its specified period.
* The length of a drain and the cycle in which a partition's ``flt_idle``
  rises, for which the specification gives no figure (section 7).

6 Coverage
==========

The sign-off coverage check counts the RTL lines and branches that the runs
reach, at each level with its own module set. The partition is measured
through the top-level testbench, with its four instances counted as one, and
its check adds the two runs of the partition testbench (section 2). The
figures below come from ``signoff run signoff/LEVEL.toml -j 4 --only
bench,coverage,mutants`` at commit 0103061, in the run folders named.

=========  ====================  =====================  ==========================
Level      Lines                 Branches               Run folder
=========  ====================  =====================  ==========================
lsf_part   480 of 480 (100%)     198 of 199 (99.5%)     ``build/so-func-part``
lsf_top    951 of 959 (99.2%)    443 of 448 (98.9%)     ``build/so-func-top``
=========  ====================  =====================  ==========================

The clock gating of release 1.1 was measured by ``signoff run
signoff/LEVEL.toml -j 3 --only design,bench,coverage,mutants`` (the top with
``-j 2`` and the lock check), the partition at commit 5d2422e and the top at
commit e2b85b7, which has the same RTL and top-level testbench. The table below
gives the figures.

=========  ====================  =====================  ==========================
Level      Lines                 Branches               Run folder
=========  ====================  =====================  ==========================
lsf_part   481 of 481 (100%)     192 of 193 (99.48%)    ``build/so-fn-part``
lsf_top    951 of 959 (99.17%)   427 of 432 (98.84%)    ``build/so-fn-top``
=========  ====================  =====================  ==========================

The same points stay unreached as before, one in the partition and five at the
top. The branch figures are lower only because the register enables that
moved into clock gates took reached branches out of the count (6 in the
partition, 16 at the top), so both levels miss the branch figures of release
1.0 (99.50% and 98.88%) by that arithmetic.

No run reaches the points in the table below. Each was checked for a legal
input that would reach it, and none exists.

=============================  =================================================
Point                          Reason
=============================  =================================================
lsf_log, saturation of the     REF and lnI are p x LN2 with p at most 19, plus
rounded value                  a 20-bit segment value and at most
(``rounded[16]``)              (4095 x 2047) >> 11 = 4093 from the slope. REF
                               is therefore at most 14,862,191 for any table
                               contents and I0, and lnI is at least 0, so
                               d + 128 stays below 2^24 and the rounded value
                               below 2^16.
lsf_window, low pad of the     The 3x3 class has (W - 9) / 2 low pads, none at
3x3 class                      a WIDE_SAMPLES of 10, so its one pad (key 9)
                               takes the high code. The arm is reached from a
                               width of 11.
lsf_config, lsf_link_rx and    Each state register is cleared by ``rst_n`` to a
lsf_mbist_ctrl, ``default``    listed state, and each arm moves it to a listed
of the state register          state, so after a reset no input reaches an
                               unused code.
=============================  =================================================

A state register can hold an unused code only at power-up, before the first
reset. A case that opens with a reset line makes the testbench clock the
design for 16 cycles from its start state before that reset, and from an
all-ones start the first ``clk`` edge would take the default arms. Such a case
was run in a Verilator build with the sign-off's options from all ones and
from a random state, and in the project's simulator from the unknown state. In
each run the design's assertion ``pipe_overflow`` (lsf_part) failed within the
first two ``clk`` edges, before the reset, and the project's simulator also
reported ``queue_overflow`` (lsf_column). Such a run cannot pass, so no case
of section 2 opens with a reset line.

7 Mutants
=========

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic at each level, and the draw stays the same while the RTL does. The
partition testbench counts in the partition's check as an extra bench, but
only the top-level testbench counts at a release. The table below gives the
figures of the runs in section 6.

=========  ============================  ==========  ===========  =================
Level      Benches                       All         Control      Proved equivalent
=========  ============================  ==========  ===========  =================
lsf_part   top-level testbench           27 of 30    16 of 20     3
lsf_part   with partition testbench      27 of 30    17 of 20     3
lsf_top    top-level testbench           27 of 30    19 of 20     1
=========  ============================  ==========  ===========  =================

Nine mutants survive, one of them in the draws of both levels. Each was
checked for a run that the specification allows and whose ports would differ.
Seven change no port of their level in any such run with memories free of
faults. The other two (lsf_top 14 and lsf_part 90) change only how long a
drain or ``flt_idle`` lasts, which the specification does not fix. No test
can therefore catch them, and they stay in the list below. Each of them also
passed eight runs at other seeds in the sign-off's mutant build (random at
seeds 21 and 22, control 23, reset_min 24, mbist 25, registers 26, reset_core
27 and bist_midview 28). The number is the mutant's number in
``mutants/mutants.csv`` of the run folder, for lsf_part first where a mutant
is drawn at both levels.

========  =======  ==================================  ==================================================
Level     Number   Mutant                              Why no run can tell it apart
========  =======  ==================================  ==================================================
lsf_part  9        Clock pin of the gate of slot 0,    The row is written at the falling edge ahead of
                   store row 10, inverted              its rising edge. A window reads a store row only
                                                       in cycles in which no beat writes it, as the
                                                       ``store_hazard`` assertion checks in each run, so
                                                       each read sees the same value.
lsf_part  11       ``A_REN`` of bank 0 held at 1       Writes become write-through and change ``A_DOUT``.
                                                       The ring takes ``A_DOUT`` only in the cycle after
                                                       a read and the BIST engine only after its own
                                                       reads, so the written value is not taken.
lsf_part  30       Padding of the single class lost    A single window has weight 0 (specification,
                   in the gather                       section 3), so the blend returns the sample
                                                       whatever the sorted keys give as the mean.
both      90, 101  Write of channel 255 let through    During channel 0, slot 3 still holds channel 255
                   during channel 0                    of the view before, which that view's last two
                                                       writes put at addresses 510 and 511, so the extra
                                                       writes store the same words. Where that view was
                                                       aborted, or a reset or BIST came between, the
                                                       buffer is invalid and the words are not read. The
                                                       two writes keep ``flt_idle`` low a little longer
                                                       in the first beats of a view.
lsf_part  91       Read valid of lsf_part_config       Its input comes from the registered ``cfg_valid``,
                   without reset                       which is in reset, so it takes 0 at the first
                                                       ``clk`` edge of a reset. The partition's own
                                                       ``cfg_rvalid`` register keeps its reset, and a
                                                       reset lasts at least 4 ``clk`` cycles (interface
                                                       document, section 7).
lsf_part  106      ``A_BIST_EN`` dropped one cycle     The last read of a bank (down r0 at address 0) is
                   early after a bank                  left out of the fail flags and the signature. It
                                                       reads zeros, which give the same signature step as
                                                       a memory not under test. With a fault at that
                                                       address the signature would differ from the
                                                       design's, but the sign-off benches run the kit's
                                                       memory model, which has none.
lsf_top   11       BIST request toggle set in          The request becomes a pulse of one ``tck`` cycle
                   Update-DR and cleared in the next   (six ``clk`` cycles). The controller starts on its
                   ``tck`` cycle                       rising edge and has left IDLE when the falling
                                                       edge arrives, so that edge is dropped as a request
                                                       during a run. Only a ``clk`` slower than ``tck``
                                                       could miss the pulse, and BIST runs at the core
                                                       clock of 144 MHz.
lsf_top   14       Drain settling count loaded with 8  The count is settled for one cycle in nine instead
                   after a data word, its bit 3        of staying settled, so a drain ends up to eight
                   inverted at each count              cycles later, never earlier. Only the time for
                                                       which ``in_ready`` is low changes.
lsf_top   20       Output of the BIST toggle           Its first stage is cleared by ``rst_n``, so it
                   synchronizer in ``clk`` without     takes 0 at the first ``clk`` edge of a reset,
                   reset                               while the controller that reads it is still in
                                                       reset.
========  =======  ==================================  ==================================================

The runs of release 1.1 draw again, because the gated units changed. The
table below gives their figures.

=========  ============================  ==========  ===========  =================
Level      Benches                       All         Control      Proved equivalent
=========  ============================  ==========  ===========  =================
lsf_part   with partition testbench      27 of 30    18 of 20     1
lsf_top    top-level testbench           27 of 30    19 of 20     2
=========  ============================  ==========  ===========  =================

Seven of the nine survivors of that draw are the cases above under new
numbers: lsf_part 11 (``A_REN`` held at 1), 27 (single class padding), 90
(write of channel 255) and 107 (the engine leaves RAMP_DOWN after one cycle,
so ``A_BIST_EN`` falls one cycle early), and lsf_top 13 (drain settling
count), 20 (toggle synchronizer without reset) and 98 (write of channel 255).
The other two are listed below.

========  =======  ==================================  ==================================================
Level     Number   Mutant                              Why the sign-off benches can't tell it apart
========  =======  ==================================  ==================================================
lsf_part  24       ``test_active`` (the registered     It takes ``bist_mode`` at the first ``clk`` edge
                   ``bist_mode``) without reset        of a reset, which lasts at least 4 cycles, and
                                                       ``bist_mode`` comes from a register of the top
                                                       that the same reset clears.
lsf_top   10       BIST request toggle always set to   The first request still starts a run and the
                   1, so only the first request after  second is lost. The mbist case reads results that
                   a reset starts a run                the first run left, which equal the second's. The
                                                       top smoke unit test catches it, since STATUS
                                                       reads tables_stale as 0 after the second request.
========  =======  ==================================  ==================================================

Mutants 14 and 90 could be caught once the specification gives a figure to
check. Mutant 14 lengthens every drain. Written into a copy of lsf_link_rx, it
let the control case (seed 4, in the project's simulator) pass in 28,474
``clk`` cycles against 23,955, because each of the case's 1,024 table WRITEs
waits for the next settled count. A
bound on the time for which a control word holds ``in_ready`` low with the
pipeline empty would catch it at the top. A bound on the delay from the last
bank access of the buffer's schedule (specification, section 6) to
``flt_idle`` would catch mutant 90 in the partition testbench.

The mutant that answers a configuration read without ``cfg_valid`` and a read
(lsf_part, control) is caught by the partition testbench, which sees
``cfg_rvalid`` outside a read, and not by the top-level testbench. At the top a
partition's answer is taken only in the read's own cycle, and for any address
only one partition holds the register, so an answer outside a read reaches no
port.

The survivors of earlier draws that the tests now catch are listed below with
the run that catches each.

===============================================  ================================================
Mutant                                           Caught by
===============================================  ================================================
REF loaded in every cycle                        REF read after ``rst_n`` in reset_core and after
                                                 the power-on reset in registers, because the
                                                 lane's result register has no reset
GAIN write of one row blocked                    registers, every row written and read back
GAIN of one row written on every bus access      registers, READ with its unused data bits set
``cfg_valid`` asserted with every control word   registers, VIEW with a register address in its
                                                 unused bits
Partition address bit 14 stuck at 0              registers, address bits flipped
BIST engine state without reset                  mbist, BIST from a random start state
===============================================  ================================================

7.1 Release 2.0 draw of the partition
-------------------------------------

The retiming of release 2.0 changed the RTL, so the partition's mutants were
drawn again. The release's continuous integration run gave the first figures
below. The run ``build/mut-1``, made with ``signoff run signoff/lsf_part.toml
--only design,bench,coverage,mutants`` at commit c0153f2, gave the second,
after the partition testbench was extended by the scan phase write of section
2 and a run as partition 1. In both runs mutant 26 (``A_WEN`` of bank 0
without reset) was set aside without proof by the check's own rule, and
another was drawn in its place. The table below gives the figures. The
proved equivalent mutants are 22 and 24 of the 30 over all modules and 108
of the 20 in control logic.

===============  ============================  ==========  ===========  =================
Run              Benches                       All         Control      Proved equivalent
===============  ============================  ==========  ===========  =================
Release CI run   top-level testbench           26 of 30    19 of 20     3
Release CI run   with partition testbench      27 of 30    19 of 20     3
``build/mut-1``  top-level testbench           26 of 30    19 of 20     3
``build/mut-1``  with partition testbench      29 of 30    19 of 20     3
===============  ============================  ==========  ===========  =================

Four mutants survived the release run. Two of them change the partition's
ports only where the top-level testbench cannot reach, and the partition
testbench now catches both. The other two change no port of the partition
in any run that the specification allows. No case of ``tests/cases`` can
catch any of the four, so none was added, and the figures of the top-level
testbench at both levels are unchanged. The table below lists them.

======  =======  ====================================  ==================================================
Number  Draw     Mutant                                Caught by, or why no run can tell it apart
======  =======  ====================================  ==================================================
12      all      Select of the reset bypass held at    Partition testbench, every partition. In the scan
                 0, so that with ``test_mode`` high    phase the WRITE of GAIN row 5 in the first cycle
                 the reset is still released through   after the reset is lost, and the READ returns
                 the two-stage synchronizer            0x100 in place of 0xC35. The top-level testbench
                                                       holds ``test_mode`` low in every case.
28      all      ``issue_class == CLASS_SINGLE`` held  A single window has weight 0 (specification,
                 at 0 for key 5, so that a single      section 3), so the blend returns the sample
                 window sorts the sample of channel    whatever the sorted keys give as the mean. It is
                 c+1 in place of its first high pad    the case of mutant 30 of the first draw of release
                                                       1.1.
31      all      ``part_id[0]`` taken as 0 in the      Partition testbench as partition 1, which checks
                 answer to a common register, so       ``cfg_rvalid`` in every cycle (124 errors). At the
                 that partition 1 answers it as well   top every partition holds the same common
                                                       registers, because writes and ``rst_n`` reach all
                                                       four on one bus, and the answers are merged by OR,
                                                       so the read returns the same word.
92      control  ``load_valid`` held at 1 in the load  The capture register of bank 1 changes in
                 of word 4 of ring slot 0, so that     functional operation only on a read, and the same
                 the word loads in every cycle while   edge loads the ring's slot and half of that read,
                 the last read named slot 0's upper    so the word loaded again equals the one held. Only
                 half                                  a BIST read changes the capture register alone.
                                                       BIST starts after the drain, clears buffer_valid
                                                       and lowers ``smp_use_prev`` for the rest of a
                                                       running view (specification, section 6). A view
                                                       that uses the ring reads every slot again before
                                                       a window reads it. In scan shift every ring gate
                                                       passes the clock anyway.
======  =======  ====================================  ==================================================

Before the run, the sign-off's mutant build of the partition testbench was
compiled with the extended testbench and run for each survivor as
partitions 0, 1 and 3. Mutant 12 failed all three runs, mutant 31 failed
the run as partition 1 alone, and mutants 28 and 92 passed all three. The
design itself passed all three, in that build and in the project's
simulator (``SIM_RUN``), and in ``build/mut-1`` the bench, line
coverage (538 of 538) and branch coverage (200 of 201) are as in the
release run.

7.2 Release 2.0 draw of lsf_top
-------------------------------

The RTL of release 2.0 changed, so the mutant check drew again. The table
below gives the top's figures from the continuous integration run of commit
2b7c3e3 and from a rerun of the same commit with ``--only
design,bench,coverage,mutants`` in ``build/mut-1``. Control mutant 91 (the
read pending flag of a bank port stuck at 1) was set aside by the check's rule
for unused reads and drawn again.

=========  ============================  ==========  ===========  =================
Level      Benches                       All         Control      Proved equivalent
=========  ============================  ==========  ===========  =================
lsf_top    top-level testbench           26 of 30    20 of 20     2 (18 and 100)
=========  ============================  ==========  ===========  =================

Four mutants survive. Three of them are mutants of earlier draws under new
numbers, and the fourth is a mutant of the partition's draw in another ring
word. Each was read in the mutated netlist of the check, where its select
bit enters exactly one term. The table below lists them.

======  ==================================  ==========================================================
Number  Mutant                              Outcome
======  ==================================  ==========================================================
12      BIST request toggle cleared at      Not caught, no run at the specified clocks can tell it
        every falling ``tck`` edge without  apart. It is lsf_top 11 of the first draw of release 1.1
        a request                           and lsf_top 10 of release 1.3 (section 10.5), with the
                                            reason given for lsf_top 11.
15      Drain settling count loaded with 8  Not caught. A run that the specification allows shows
        after a data word, its bit 3        it, but the testbench cannot make that run (see below).
        inverted at each count              It is lsf_top 14 and 13 of release 1.1.
22      Output of the BIST toggle           Not caught, no run can tell it apart. It is lsf_top 20
        synchronizer in ``clk`` without     of release 1.1, with the reason given there.
        reset
28      Load of ring slot 2, word 3 in      Not caught, no run can tell it apart. It is the fault
        partition 3 without ``load_valid``  of lsf_part 92 (section 7.1) in another ring word,
                                            with the reason given there for the capture register
                                            of bank 0 in place of bank 1.
======  ==================================  ==========================================================

In mutant 12 the select bit clears only the value that the toggle holds
between requests (the toggle ANDed with the inverted select bit), while a
request still loads the inverted toggle. The check's description names the
term of the request's line, but the mutation is the one of section 10.5.
Every request becomes a pulse of one ``tck`` cycle, about seven ``clk``
cycles. The controller leaves IDLE on the rising edge and is still draining
or testing when the falling edge arrives, so that edge is dropped. The
opposite fault, a toggle set to 1 by every request, is caught. Written into
a copy of lsf_tap, it failed the mbist run (seed 10) at its second request,
which held ``in_ready`` low for only 8 cycles and left tables_stale reading
0 in STATUS. The bist_midview and reset_test runs, which make one request
each, passed with it.

In mutant 22 the select bit holds the reset of the synchronizer's second
stage inactive, and the first stage keeps its reset, as in lsf_top 20.

Mutant 15 inverts bit 3 of the count's next value, so the count is 8 in the
cycle after a data word is accepted and then runs 0, 9, 2, 11, 4, 13, 6, 15
and 8, settled for one cycle in nine. The reason given for lsf_top 14 holds
for the drain of a control word. That drain begins two cycles after the last
data word at the earliest, when the count has already left 8, so it ends up
to eight cycles late and never early. The BIST drain is checked in the open
state, with ``in_ready`` low, and can end in the cycle after a data word is
accepted. The RTL of release 1.3 checks it in the same way, so the earlier
reason was incomplete as well. A data word accepted in the cycle in which
``drain_request`` rises, or in the next cycle, is not yet seen in
``flt_idle`` when the mutant's count reads settled, so BIST starts with the
word in flight. The specification allows data to be offered while a request
is pending (interface document, section 5, memory BIST against traffic).

A short driver, run outside the repository, offered 1,024 table WRITEs, a VIEW
and 83 data words, then an MBIST_START update after a pause of 300 cycles, and
one more data word k ``clk`` cycles after the update's falling ``tck`` edge.
It ran the mutated netlist of the check with mutant 15 and with none, for k
from 0 to 10. At k = 1 and 2 the word is accepted before ``in_ready`` falls,
and the mutant's four values of that word are wrong. At every other k both
give the same values and BIST results. The table below compares the two
at k = 1. A copy of lsf_link_rx with the same fault gave the mutant's
figures, and mutants 12 and 22 gave the design's ports at k = 0 to 2.

==================================  ========================  ========================
Figure (k = 1)                      Design                    Mutant 15
==================================  ========================  ========================
``drained``, after the word         24 cycles                 2 cycles
Table engine started                after the values left     5 cycles after the word
Values, lanes 3 to 0                0x5977 0x7E3A 0x78D2      0x5C90 0x7C74 0x795A
                                    0x6E2C                    0x6A39
BIST status and signatures          pass, as expected         pass, as expected
==================================  ========================  ========================

The testbench requests BIST only when no check is pending and offers no
data word until the run ends (Test cases, section 1). It is locked, so no
case can place a data word beside a request, and mutant 15 stays a
survivor. A bench run that offers a data word in each of the first cycles
after an MBIST_START update, as the driver does, would catch it.

8 Continuous integration
========================

Continuous integration runs the design, bench, coverage and mutant checks at
both levels, with the lock check at the top, each into its own folder. On this
machine the partition's run took 3 minutes 50 seconds and the top's 6 minutes
4 seconds, with the twelve runs together taking about 26 seconds of simulation
at each level. The runs of section 6, made on four cores while other jobs
held most of the machine, took 12 minutes 48 seconds for the partition and
15 minutes 7 seconds for the top. Their bench runs took 26 and 29 seconds of
simulation.

9 Checks on the final netlists
==============================

Three checks of the project run the final netlists of both levels in the
simulator, four-state and without cell delays. Their results on the build of
run route-2 are in ``runs/own_checks.txt``. The table below gives them.

==================  ==========================================  ==========================
Check               What it shows                               Result (run route-2)
==================  ==========================================  ==========================
``scan-shift``      a marker and a 32-bit pattern pass every    16 chains, 0 wrong bits
                    chain in exactly its counted length
                    (first run alone, see below)
``reset-xcheck``    no control output of the top or the         0 unknown samples on the
                    partition is unknown from the first cycle   RTL and the netlists
                    after both resets, from an unknown start
``gate-mbist``      the mbist run passes with the expected      signatures 0x3F6FF118 and
                    signatures, every one of the 16 macros      0x91DE3D48, 16 macros, at
                    sees a full March C-, at most eight at      most 8 at once
                    once
==================  ==========================================  ==========================

Each check was seen to fail on a spoiled copy: a chain that skips one flop
(shifted one cycle short), the top's ``out_valid`` flop without its reset
(unknown for 320 cycles after reset), and a stuck cell in bank 1 of
partition 2 (fail flag 0x0080, that partition's signature 0x296F1139). The
reset check samples once a cycle and asserts both resets together; each
reset alone is covered by the bench's reset runs on the RTL.

The scan shift check runs every chain twice. In the first run each gate's
enable is whatever the flops' shifted contents and the held inputs give, so
a gated group whose enable stays high would shift even without its test
enable. The second run therefore uses a copy of the netlists in which every
gate's enable is tied low, so that only the test enable can open a gate.
The check also follows each gate's test enable back through buffers and
inverter pairs, and fails unless it reaches ``scan_en``. On both levels
routed from the release 1.0 RTL (commit 398bf64, in a build of its own),
all 170 gates of the partition and all 747 at the top take their test
enable from ``scan_en``, and every chain shifts its counted length with 0
wrong bits in both runs. ``make scan-shift-gate-broken`` ties the test enable
of one partition gate (``u_blend.g_gate[0]``) low. The trace reports that
gate alone, and chains 1 and 2, which hold its flops, shift no marker and
give 2,097 wrong bits each with the enables tied low. On that copy the
first run failed as well, because that gate's enable was low throughout the
shift.

9.1 Clock-tree check
--------------------

``make clock-tree`` measures the clock plan of release 1.3 on the routed
databases of both levels, each alone with its extracted parasitics, and on
the flat design of the flat timing runs. A flop's arrival is the midpoint of
its early and late clock arrival with the 5% derates, counted from the clock
port of its level, at the slow corner with slow parasitics unless the table
says fast. Flops are the rising-edge registers of ``clk``. SRAMs, clock gates
and the partitions' block cells at the top are not counted as flops. The
partitions are found by their master ``lsf_part`` and their clock pin by the
clock that reaches it, so the check holds when that pin moves or the top's
tree is built anew. The table below gives the figures and their targets.

=======================  ===============================================  ===========================
Figure                   Measured over                                    Target
=======================  ===============================================  ===========================
Flop spread              every flop of one partition alone, and the       at most 0.150 ns
                         top's own flops, latest arrival less earliest
Insertion delay          the same flops, earliest to latest arrival       latest below 3.04 ns in the
                                                                          partition and 4.68 ns at
                                                                          the top
Partition pin spread     the four partition clock pins at the top,        at most 0.030 ns
                         slow and fast
Mean offset              mean arrival of the partitions' flops less       within 0.050 ns either way
                         that of the top's flops, flat, slow and fast
Partition ``clk`` load   capacitance of the pin in the partition's slow   at most 0.10 pF
                         view
=======================  ===============================================  ===========================

The record ``timing/clock_tree.txt`` in the build folder holds each figure
with its target and result, followed by the arrivals of every sink group.
The check fails on any miss, on a missing record, on a line that it cannot
parse and on a session that did not finish.

The build of the release 1.3 RTL with the layout scripts of release 1.2, in
which the partition ``clk`` pin stands where release 1.1 placed it, fails the
check. Its figures, the state before the clock changes of release 1.3, are
given in the table below.

=======================  ========  ======  ================  ======
Figure                   Level     Corner  Measured (ns)     Result
=======================  ========  ======  ================  ======
Flop spread              lsf_part  slow    0.331             FAIL
Flop spread              lsf_top   slow    0.274             FAIL
Insertion delay          lsf_part  slow    2.712 to 3.043    FAIL
Insertion delay          lsf_top   slow    4.457 to 4.730    FAIL
Partition pin spread     lsf_top   slow    0.012             PASS
Partition pin spread     lsf_top   fast    0.022             PASS
Mean offset              flat      slow    +0.065            FAIL
Mean offset              flat      fast    +0.022            PASS
Partition ``clk`` load   lsf_part  slow    0.542 pF          FAIL
=======================  ========  ======  ================  ======

``make clock-tree-spoiled`` makes five spoiled inputs in a scratch folder
and passes only when each of them fails the check on its own figure, moved
by more than 0.1 from the clean record. The delay cells are added in a
session on a copy of the routed database, and the routed databases stay as
they are. The target takes under a minute and runs in ``make signoff``. The
table below gives the copies and their figures on the same build.

=====================================================  ==========================  ======  ========
Spoiled copy                                           Figure                      Clean   Spoiled
=====================================================  ==========================  ======  ========
A delay cell on the leaf of the latest partition flop  flop spread, lsf_part       0.331   0.939
Delay cells after the partition's ``clk`` port until   insertion, lsf_part         3.043   3.978
its latest flop arrives after 3.04 ns (spread
unmoved)
A delay cell before the latest partition pin at the    pin spread, lsf_top, slow   0.012   2.617
top
A delay cell before each of the four partition pins    mean offset, flat, slow     0.065   3.152
The slow view with 2.0 pF on ``clk``                   ``clk`` load (pF)           0.542   2.000
=====================================================  ==========================  ======  ========

The nets that a delay cell drives have no extracted parasitics, so their
delays rest on pin loads alone. The spoiled copies are timed at the slow
corner only, and the fast figures of the pins and the mean offset were not
spoiled.

9.2 Macro clock pins
--------------------

The memories' Liberty times ``A_DOUT`` from ``A_CLK`` alone, so
``A_BIST_CLK`` of every macro must be on the net of its ``A_CLK``. A BIST
clock on a later net would make an at-speed BIST read miss without any
timing run seeing it. Each session of the clock-tree check therefore records
every macro of its design with the nets of both pins, read from the routed
database. The partition alone holds its 3 banks, the top alone its 4 log
tables and the flat design all 16 macros. The check fails when a record
holds another number of macros, when a pin has no net and when the two nets
of a macro differ. The record ``timing/clock_tree.txt`` lists the pairs at
the slow corner, and the fast records are judged without rows of their own.

On the build of the release 1.3 RTL at 6.944 ns every pair is on one net.
Each bank's pins share the bank clock net
(``u_view_buffer_g_bank_0__u_sram_u_macro_clock`` and its like) and each log
table's pins share a leaf of the east tap (``clknet_leaf_2_clock_tap_east_2_direct``
for ``u_log0``). The flat design shows the same nets under each partition.

``make clock-tree-spoiled`` also moves ``A_BIST_CLK`` of the first bank by
name (``u_view_buffer.g_bank[0].u_sram.u_macro``) behind a delay cell onto a
net of its own, in a copy of the partition's routed database. The copy is
checked alone and in the flat design, and the target passes only when
exactly five pairs fail and nothing else fails that passes on the clean
records. The table below gives what the spoiled copy showed.

==========  ==============================================  ============================
Record      Macro                                           ``A_BIST_CLK`` net
==========  ==============================================  ============================
lsf_part    ``u_view_buffer.g_bank[0].u_sram.u_macro``      ``spoil_clock9333``
flat        the same bank in ``u_part0`` to ``u_part3``     ``u_partN/spoil_clock9333``
==========  ==============================================  ============================

9.3 Macro enables in scan shift
-------------------------------

A macro accessed while its enables follow the chain data could be written
or have its BIST select changed mid-access. Each run of the scan shift check
therefore probes ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` of every macro,
9 pins in the partition and 48 at the top. From the release of the resets
to the end of the shift, the probe counts each pin's rises and the falling
``clk`` edges at which it is high or unknown. A pin passes only when all
three counts are 0 in both runs. The check also follows each pin back
through buffers and inverters to the first other cell, and names it as the
pin's ``test_mode`` gate when one of its inputs comes from ``test_mode``.
That trace is reported and does not decide the result.

The netlists of the release 1.3 RTL have no ``test_mode`` gate on these
pins, and the check fails on all 57 of them. Every pin is driven by a
register or by logic without a gate by ``test_mode``, so it follows the
shifted data.
The table below gives the partition's figures, which repeat in each
partition at the top.

================  =====  ====  =======  ===========================================
Pin (bank 0)      Rises  High  Unknown  Driven by
================  =====  ====  =======  ===========================================
``A_MEN``         10     17    1,218    register ``u_view_buffer.access_men``
``A_BIST_MEN``    7      9     1,229    ``sg13g2_nand2b_1`` cell ``_20358_``
``A_BIST_EN``     10     17    1,229    register ``u_mbist.mem_bist_en[0]``
================  =====  ====  =======  ===========================================

The log tables' pins rise 10 to 20 times, with ``u_log0`` ``A_MEN`` the
highest (20 rises, high at 32 edges). The unknown samples come from the
flush, before the zeros reach the enable registers.

``make scan-shift-enable-broken`` makes a copy of one level
(``SCAN_BROKEN_LEVEL``, the partition unless set) in which the gate found
on ``A_MEN`` of one macro (the first by name, or ``SCAN_BROKEN_MACRO``) has
its ``test_mode`` input tied to the value that it has in function. The
target passes only when the enables behind that gate fail and every chain
and every other enable passes. On the netlists of the release 1.3 RTL it
fails, because there is no gate to open.

The check and the target were run on copies of both final netlists with a
``sg13g2_nor2b_1`` gate by ``test_mode`` added on each of the 57 pins, made
in the build folder and never committed. All 57 pins stayed low in shift,
and every chain shifted its length. In the broken copy of each level only
the opened pin failed, with the figures of the ungated netlist
(``g_bank[0]`` 10 rises, ``u_log0`` 20 rises), and the target passed. That
copy failed the ``test_mode`` fanout of the scan check (11 sinks in the
partition and 13 at the top, against 8), because the added gates were not
buffered.


10 Saturated value count
========================

Release 1.2 added the read-only register SAT_COUNT at 0x0006, which counts
the values of 0xFFFF sent at ``out_*`` since the last VIEW took effect
(specification, section 9; interface, section 4). It was built as an ECO,
with the model, the cases and the testbench as patches beside the RTL
patch. From release 1.3 the count is part of the RTL, and the model and
the case generator hold it like every other register. The model counts each value of 0xFFFF in its own
lane, clears the count at a VIEW and at ``rst_n``, and answers a READ of
0x0006 with it. The registers case now also reads SAT_COUNT after the
power-on reset, after its VIEW words and at its end, where it reads 0.

10.1 Runs
---------

The sign-off allows twelve runs, and release 1.1 already has twelve, so
the new case ``sat_count`` is played in an existing run. ``+test`` takes
several cases separated by commas and plays them in turn in one
simulation. Every case after the first starts with both resets at the
lengths of section 1.2, so that the design is in the state from which the
model starts, and it keeps its own gap rate, ``out_ready`` setting, checks
and SUMMARY line. The run ends with one verdict. The fifth run became
``+test=row_constants,sat_count +seed=5``, because row_constants was the
shortest run (6,553 cycles) and has the settings that the new case needs,
10% gaps and ``out_ready`` high. Every case of release 1.1 keeps its run,
seed and content. Extending one of them instead would have changed what it
tests, and merging the two random runs would have lost a seed.

The stimulus format has three additions, listed in the table below (README
of ``tests/cases``). The model reads neither of the new kinds nor the flag.

============  ===============================================================
Addition      Effect in the testbench
============  ===============================================================
Bit 80        The data or control word is offered in the cycle after the word
              before it was accepted, with no gap.
Kind 5        No word is offered for the given number of ``clk`` cycles.
Kind 6        ``out_ready`` is held low for the given number of cycles while
              the next lines go on. The latency limit is not checked from the
              hold until the output queue has been seen empty.
============  ===============================================================

10.2 Cases
----------

The sat_count case runs with FORCE at 1 except where the table says
otherwise, so that a sample of count 0 gives 0xFFFF in its lane and no other
sample does. Every view has an I0 of 0xFFFFF, so every header carries
0xFFFF in lane 0. The table below lists its parts in order, with the
SAT_COUNT that each READ must return and the review finding that it covers.

=======================  ========================================  ================  ========
Part                     Stimulus                                  SAT_COUNT read    Covers
=======================  ========================================  ================  ========
Reset value              READ before the tables are loaded         0
No saturated value       600 beats, most counts 1, so the values   0
                         reach 0xDDCF, READ at once
Known count in every     Zeros in one row of every channel in the  249, 368, 755     DR-17
lane pattern             channel's 4-bit lane pattern, channel
                         100 and the last four channels 0. READ
                         at once after the last window of
                         channel 100, READ after a WRITE, and
                         READ at once after the last beat
Idle cycles              300 cycles without input, then READ       755               DR-16
Every value saturated    A whole view of counts of 0, READ at      16,256            DR-19
                         once
WRITE                    WRITE of 0x0006 at once and of FORCE      16,256
Data outside a view      Three data words of 0 after the view,     16,256
                         READ of DROP_COUNT
Control words            READ of a NOISE row holding 0xFFFF with   16,256
                         tag 0xFFFF (0xFFFF in lanes 0 and 2)
VIEW after VIEW          FORCE 0, VIEW number 0xFFFF, VIEW at      0
                         once, READ at once
Filtered counts of 0     Patches of 3 by 3 zeros in every lane     32
                         pattern take the wide class, READ at
                         beat 3000
VIEW at once             VIEW at once after the last beat, whose   0                 DR-17
                         lanes are all 0xFFFF, READ at once
Aborted view             READ at once after beat 300, VIEW at      33, 0
                         once after beat 400, READ at once
``out_ready`` low        Hold of 400 cycles after beat 690, while  305
                         channels 40 to 42 are 0 in every lane
BIST in mid-view         BIST with FORCE written, tables loaded    305, 354
                         again, READ, 400 more beats, READ
``trst_n`` alone         In mid-view, 300 beats later a READ       431
``rst_n`` alone          In mid-view, READ offered through the     0
                         reset
=======================  ========================================  ================  ========

The last beat of a view carries lanes 1 to 3 only, because lane 0 closes
two windows in the last slot and the other lanes three. In the parts that
end a view, the beats before it carry 0xFFFF in all four lanes.

A value of 0xFFFF can also come from rounding overflow in the log lane,
but no input reaches it. REF is at most 14,862,191 for any table contents
and I0 (section 6), so the largest value is 58,055 (0xE2C7) and no value of
0xFFFF comes from a count other than 0. The case therefore counts zero
segments only, through the sample itself and through the filter.

10.3 Spoiled copies
-------------------

Each part was seen to fail on a copy of the patched RTL with one fault,
made outside the repository and never committed. Each copy ran the case
alone (``+test=sat_count +seed=5``) in the project's simulator
(``SIM_RUN``), and the unchanged copy passed. The table below gives each
fault and the reads that it failed, with the value read where the case
expects another.

=========================================  ====================================================
Fault                                      Parts failed (value read, expected)
=========================================  ====================================================
Flag taken from bit 15 of the value        No saturated value (1,544, 0) and every later
                                           count
Lane 3 flag left out of the sum            Known count (188, 249), every value saturated
                                           (12,192, 16,256), filtered counts (24, 32)
Count adds the sum one cycle later, and    Known count, READ at once after channel 100
the flags and the sum left out of the      (245, 249) and after the last beat (752, 755),
drain                                      every value saturated (16,253, 16,256)
Flags and sum clocked by the VIEW_COUNT    Every READ after saturated values, the idle
gate                                       cycles among them, reads 0
Flags held between values, as on a lane's  The first READ in mid-view never ends its drain,
value gate                                 and the run stops at the 2,000-cycle stall check
The same, with the flags and the sum left  Idle cycles (2,310, 755) and every later count
out of the drain
13-bit count                               Every value saturated (8,064, 16,256)
Count cleared by a READ                    Known count, second READ (119, 368)
Count cleared by a WRITE                   Known count (119, 368), WRITE (0, 16,256)
Count cleared by a dropped data word       Data outside a view (0, 16,256)
Count taken from every word accepted at    VIEW after VIEW (1, 0), control words
``out_*``, control words included          (16,259, 16,256), no saturated value (1, 0)
Count cleared when the VIEW word is        VIEW at once (91, 0), aborted view (3, 0)
accepted, ahead of its drain
No clear by a VIEW that aborts a view      Aborted view (44, 0)
Count taken at ``out_*`` without           ``out_ready`` low (1,901, 305)
``out_ready``
Count cleared at the end of BIST           BIST in mid-view (0, 305)
Count also cleared by ``trst_n``           ``trst_n`` alone (39, 431)
Count without reset                        Reset value (unknown), ``rst_n`` alone (465, 0),
                                           and the first SAT_COUNT read of registers
=========================================  ====================================================

The fault of review finding DR-17 itself, the flags and the sum left out of
the drain with the count as designed, passed every run. The drain of
release 1.1 also waits for the output queue to empty. A value leaves its
lane in cycle n and ``out_*`` in n+1 at the earliest, so the queue is empty
from n+2, and the control word acts from ``command_valid`` in n+3. The flag
is set in n+1, the sum in n+2 and the count in n+3, in time for both the
READ and the clear of a VIEW. Leaving ``sat_busy`` out changes only the
cycle in which ``in_ready`` rises after such a drain, one cycle earlier,
for which the specification gives no figure. The copy with the count one
cycle later shows that the READ cases have no cycle to spare.

10.4 Carries of the count
-------------------------

The count is 14 bits wide and steps by the sum of four flags, 0 to 4 in a
cycle. The sat_count case reads it at both values of every bit, but the
carries out of bits 9 to 12 happen only in its view of 16,256 saturated
values, which is read once, at its end. The sat_carry case reads every
carry within a short stretch instead. It takes
one view with FORCE at 1 and counts of 0 in a random set of lanes of each
beat (each lane 0 with a chance of 0.85), so the sum takes every value from
0 to 4. SAT_COUNT is read after the VIEW, 26 times in mid-view at steps of
65 to 260 beats, and at once after the last beat, 15 of the 28 reads at
once after the word before. The table below gives the values read, which
the model computes.

========  ====================================================================
Reads     SAT_COUNT
========  ====================================================================
1 to 10   0, 106, 570, 1,449, 2,082, 2,617, 3,120, 3,404, 3,667, 4,436
11 to 19  5,092, 5,680, 5,958, 6,706, 7,143, 7,415, 8,177, 8,517, 9,081
20 to 28  9,957, 10,705, 11,610, 11,860, 12,270, 12,600, 12,867, 13,138, 13,817
========  ====================================================================

Every bit is read at 0 and at 1, and between two reads the count passes a
multiple of 2^(k+1) for every bit k from 0 to 12. Bit 13 takes no carry
out, because a view sends at most 16,256 values. The case runs after
registers in the twelfth run (``+test=registers,sat_carry +seed=12``),
which stays shorter than the fifth. The table below gives the bench
figures before and after the case was added.

=====================  ====================  ====================
Figure                 Without sat_carry     With sat_carry
=====================  ====================  ====================
Twelfth run, cycles    15,470                33,091
sat_carry alone        none                  17,479 cycles, 1.0 s
Longest run, cycles    58,929 (fifth run)    58,929 (fifth run)
All runs, cycles       484,829               502,450
Simulation, all runs   23.1 s                17.7 s
Bench check, 4 cores   30.7 s                25.9 s
=====================  ====================  ====================

The cycles of all runs grow by 3.6%. The times depend on the load of the
machine, which fell between the two checks (``build/so-bench`` and
``build/so-bench-after``).

Copies of the RTL with one fault in the count's adder were built with the
sign-off's simulator options, each fault chosen by a plusarg of the copy.
The faults were every sum bit stuck at 0, stuck at 1 and inverted, and the
carry out of every bit below 13 stuck at 0, stuck at 1 and inverted (81
faults). The sat_carry case failed on all 81, alone and in the twelfth run,
with 11 to 27 of its 28 reads wrong. The fifth run failed on all 81 as
well. The registers case passed on all of them, because it reads the count
only at 0. The sign-off draw of release 1.3 holds the inverted bit 9 of
the adder (lsf_top 14). The fifth run catches it, and so does the twelfth
run alone, whose sat_carry reads are wrong from the second read on.

10.5 Coverage and mutants
-------------------------

Coverage and mutants of the patched RTL of release 1.2 ran with
``signoff run signoff/lsf_top_eco.toml --only coverage,mutants -j 4`` at
commit 3c9ef1c, in the run folder ``build/so-eco-mut``. Those of release
1.3 ran with ``signoff run signoff/lsf_top.toml --only
design,bench,coverage,mutants -j 3``, with the sat_carry case, in the run
folder ``build/so-mut-top`` (record ``runs/bench_13.rst``). The table below
compares them with release 1.1 (section 6 and section 7).

=================  ======================  ======================  ======================
Figure             Release 1.1, lsf_top    Release 1.2, ECO level  Release 1.3, lsf_top
=================  ======================  ======================  ======================
Lines              951 of 959 (99.17%)     967 of 975 (99.18%)     967 of 975 (99.18%)
Branches           427 of 432 (98.84%)     433 of 438 (98.86%)     433 of 438 (98.86%)
Mutants, all       27 of 30                27 of 30                27 of 30
Mutants, control   19 of 20                19 of 20                19 of 20
Proved equivalent  2                       2                       2
=================  ======================  ======================  ======================

In release 1.3 the count's logic was rewritten into ``lsf_config``, so the
draw holds one mutant of it, bit 9 of the count's adder inverted (lsf_top
14). It is caught by the twelfth run, and the fifth catches it as well
(section 10.4). The survivors are again lsf_top 10, 13, 20 and 98, with
the reasons of section 7. The same draw before the sat_carry case was
added (``build/so-mut-top-base``) gave the same figures and survivors.

The partition ran with ``signoff run signoff/lsf_part.toml --only
design,bench,coverage,mutants -j 4`` in ``build/so-mut-part``. Its runs
hold neither SAT_COUNT case, because the count lies outside the
partition. The table below gives its figures.

=================  =====================================
Figure             Release 1.3, lsf_part
=================  =====================================
Lines              481 of 481 (100%)
Branches           192 of 193 (99.48%)
Mutants, all       27 of 30 (the same by the top-level
                   testbench alone)
Mutants, control   18 of 20 (16 of 20 by the top-level
                   testbench alone)
Proved equivalent  1
=================  =====================================

Its survivors are lsf_part 11, 24, 27, 90 and 107, those of the second
draw of release 1.1 with the reasons of section 7.

Note that mutant 10 does not hold the request toggle at 1. The mutated
term is the value that the toggle keeps between requests, so the toggle
returns to 0 at the next falling edge of ``tck`` and every request becomes
a pulse of one ``tck`` cycle. In the mbist run both requests start a run.
It is therefore the case of mutant 11 of the first draw of release 1.1
(section 7), whose second edge arrives while the run is going and is
dropped, and no run at the specified clocks can catch it.

Every line and branch of the new logic is reached. The five points that
stay unreached are those of section 6, so no exclusion is needed. The
draw is taken from the text of each expression, and none of its 50
mutants lies in the new logic. The four survivors are those of release
1.1 under the same numbers (section 7): lsf_top 10 (BIST request toggle),
13 (drain settling count), 20 (toggle synchronizer without reset) and 98
(write of channel 255).

The new logic was therefore drawn on its own, for review and not for
sign-off, from a configuration kept in the build folder that holds every
module but lsf_config and lsf_top free of mutants (``build/so-eco-mut-config``).
Seven of its mutants lie in the new logic and six are caught: two in the
count's adder and register and one in its clear value, the sum's adder,
``sat_step`` inverted and ``|lane_busy`` held at 1. The survivor is
``sat_flag != 0`` held at 0 in ``sat_busy`` (number 14). A flag is set in
the cycle after its value leaves the lane, and in that cycle the value is
in the output register, so the queue is not empty and the drain is open
anyway. The term therefore never changes a port, and no test can catch
it. The sum's term keeps the drain open for one cycle more, which only the
cycle in which ``in_ready`` rises shows (section 10.3). The other survivors
of that draw lie in the logic of release 1.1.

Two more draws of the whole design (``--seed 2`` and ``--seed 3``, folders
``build/so-eco-mut-seed2`` and ``build/so-eco-mut-seed3``) hold no mutant
of the new logic either. Both miss a bar in the logic of release 1.1 (control
13 of 20, and all 23 of 30). Their survivors are not answered here.

10.6 Not covered
----------------

* A value of 0xFFFF from rounding overflow, which no input reaches
  (section 10.2).
* The cycle in which ``in_ready`` rises after a drain that waits for the
  sum, for which the specification gives no figure.
* The clock gate of the count in scan shift, which the scan shift simulation
  covers.
