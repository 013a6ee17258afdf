================================
Jewelweed-LSF specification
================================

Jewelweed-LSF is the low-signal projection filter of one detector sector of a
multislice CT data-acquisition concentrator. It takes 256 channels by 64 rows
per view as four 20-bit counts per beat, filters every sample over a
neighborhood chosen from its estimated noise, converts the result to -ln(I/I0)
and sends four 16-bit values per beat. It is built in IHP SG13G2 for 144 MHz as
a top level (``lsf_top``) with four identical hardened partitions (``lsf_part``,
instances ``u_part0`` to ``u_part3``). Partition q filters rows 16q to 16q+15.
The ports, word formats and registers are given in the interface document.

1 Structure
===========

The top receives the input stream, decodes control words, counts beats and
hands each partition its lane and the two bordering rows over the spine. Each
partition chooses a neighborhood for every sample on arrival, gathers it when
the sample's 3x3 window is complete, sorts it, takes a trimmed mean and blends
the mean with the original. The top converts the four filtered values of each
cycle to attenuation values in four log lanes and packs them into output beats.

The units of a partition are listed below in data-flow order.

===================  ===========================================================
Unit                 Function
===================  ===========================================================
lsf_column           Current-view store (ring of four channels), window closing
                     and issue scheduler
lsf_variance         Variance, neighborhood class and blend weight at arrival
lsf_view_buffer      Three 512x64 banks with the previous view of 18 rows, and a
                     ring of four previous-view channels
lsf_bank_port        Input registers and read capture of one bank
lsf_window           Neighborhood gather and sorter padding
lsf_sorter           Pipelined sorting network of WIDE_SAMPLES inputs
lsf_trim_mean        Sum of the kept ranks and reciprocal scaling
lsf_blend            Original plus weight times (mean minus original)
lsf_part_config      Row constants, thresholds and weights on the ``cfg_`` bus
lsf_mbist_engine     March C- engine for the three banks
===================  ===========================================================

The top holds lsf_link_rx (input skid buffer, decoding, beat counting, drain
control), lsf_distribute (lane and border routing along the spine), lsf_config
(top registers and configuration bus), four lsf_log lanes with one 256x32 table
each, lsf_link_tx (output queue, headers and read responses), lsf_tap,
lsf_mbist_ctrl and a lsf_mbist_engine for the four tables. SRAMs, clock gates,
synchronizers and reset synchronizers sit behind the wrappers lsf_sram_512x64,
lsf_sram_256x32, lsf_clock_gate, lsf_sync and lsf_reset_sync.

2 Data order and windows
========================

A view is one VIEW word followed by 4096 data beats. Beat b = 16c + j carries
channel c and, in lane q, global row 16q + j. Partition q works in local rows
k = 0 to 15 and keeps two border rows: local row -1 (global 16q-1, from lane q-1
at j = 15) and local row 16 (global 16q+16, from lane q+1 at j = 0). Partition 0
uses its row 0 in place of row -1, and partition 3 its row 15 in place of row
16. The top delivers both border samples on ``smp_border``, at j = 0 from lane
q+1 and at j = 15 from lane q-1.

Channels 0 and 255 are overlap channels and give no output. Channels 1 to 254
give one value for every row, so a view gives 254 x 64 values. A sample's window
is its 3x3 footprint (rows k-1 to k+1, channels c-1 to c+1) in the current view.
The window of row k of channel c closes when its last sample arrives, as given
in the table below.

==========================  ===================  ==============================
Rows                        Closing beat         Last sample
==========================  ===================  ==============================
k = 1 to 13                 16(c+1) + k + 1      row k+1 of channel c+1
k = 14, 15 and 0            16(c+1) + 15         row 15 of channel c+1, or row
                                                 -1 at j = 15
k = 0 in partition 0        16(c+1) + 1          row 1 of channel c+1
==========================  ===================  ==============================

A closing window enters the closing queue in the cycle after its closing beat is
accepted. The queue issues one window per cycle, whether or not more beats
arrive. Windows that close in one beat enter in the order 14, 15, 0, so the
queue never holds more than three windows and no window waits more than two
cycles.

The current-view store is a ring of four channel slots of 18 samples (rows -1
to 16). Channel c uses slot c mod 4. A slot is refilled only after the last
window that reads it has issued. The last windows of channel c issue two
cycles into channel c+2, while channel c-1's slot is being refilled, so three
slots would not do.

3 Neighborhood choice
=====================

Every sample is classified on arrival, from its count N (20 bits) and the
constants of its row as they stand in the cycle in which the sample is accepted.

* var = ((GAIN x N) >> 8) + NOISE, 25 bits.
* If FORCE is 1, 2 or 3, the class is single, 3x3 or wide.
* Otherwise a count of 4096 or more is single. Below that, with sq = N x N
  (24 bits), the class is wide if (var << 12) >= T_WIDE x sq, else 3x3 if
  (var << 12) >= T_MID x sq, else single. A count of 0 is therefore wide.
* The weight is W_WIDE for wide, W_MID for 3x3 and 0 for single.

The class and weight are stored with the sample and used when its window
issues.

The neighborhoods are listed below. Rows and channels are those of the sample's
window. The previous-view samples of a wide neighborhood are taken in the order
center, row above (k-1), row below (k+1), channel before (c-1), channel after
(c+1), and then the four corners (k-1 and c-1, k-1 and c+1, k+1 and c-1, k+1
and c+1), as many as WIDE_SAMPLES - 9 needs.

=========  =============  ==================================================
Class      Samples (N)    Contents
=========  =============  ==================================================
single     1              The sample
3x3        9              The 3x3 window of the current view
wide       WIDE_SAMPLES   The 3x3 window and WIDE_SAMPLES - 9 previous-view
                          samples from the 3x3 footprint
=========  =============  ==================================================

A wide neighborhood takes its previous-view samples from the current view, at
the same rows and channels, when the view has no valid previous view. This is
decided for each view at its VIEW word (``smp_use_prev``, section 6), and a
window that issues after a BIST start in its view takes them from the current
view.

4 Sorting, trimmed mean and blend
=================================

The sorter has W = WIDE_SAMPLES inputs. A neighborhood of N samples is padded
with lowpad = (W - N) / 2 (rounded down) inputs of 0 and W - N - lowpad inputs
of 0xFFFFF, so that after sorting its samples hold ranks lowpad to
lowpad + N - 1. The trimmed mean drops trim = N >> 2 samples at each end and
keeps keep = N - 2 x trim samples, ranks lowpad + trim to lowpad + N - 1 - trim.

* sum = the sum of the kept ranks.
* mean = (sum x RECIP + 2^15) >> 16, RECIP = round(65536 / keep), clamped to
  0xFFFFF.
* out = orig + ((w x (mean - orig) + 128) >>> 8), where orig is the sample
  itself, w its weight and >>> an arithmetic shift.

The table below gives the constants at the chosen width of 10 (section 12).

=========  ===  ========  =====  ====  ======
Class      N    lowpad    trim   keep  RECIP
=========  ===  ========  =====  ====  ======
single     1    4         0      1     65536
3x3        9    0         2      5     13107
wide       10   0         2      6     10923
=========  ===  ========  =====  ====  ======

5 Log conversion
================

Each value leaving a partition is converted by the log lane of its partition.
Every input of a lane's table comes from a register of that lane: address,
write data and enables of the table port, and the whole BIST port. Only
``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` pass a gate by ``test_mode`` after
their register, so that scan shift never accesses a table. The table word is
captured from ``A_DOUT`` with no logic in front of the flop, and the slope
product and segment sum are formed from the captured word in the next stage.
A table read for READ is answered three cycles after it is issued.
Lane q's table holds 256 words of a 20-bit segment value (bits [19:0]) and a
12-bit slope (bits [31:20]). LN2 is 726817.

* A value I of 0 gives 0xFFFF.
* Otherwise p is the position of the leading one, n = I << (19 - p), the
  index is n[18:11] and rest = n[10:0].
* lnI = p x LN2 + value[index] + ((slope[index] x rest) >> 11).
* d = REF - lnI. The output is 0 for d <= 0 and otherwise
  (d + 128) >> 8, saturated at 0xFFFF.

REF is computed at each VIEW word from I0 in the same way with lane 0's table,
and is 0 when I0 is 0.

6 View buffer
=============

Each partition keeps the previous view of its 18 rows (-1 to 16) in three
RM_IHPSG13_1P_512x64_c2_bm_bist banks. Three 20-bit samples share a word: word
w (0 to 5) of channel c holds rows 3w - 1 to 3w + 1 in bits [19:0], [39:20] and
[59:40], and lies in bank w mod 3 at address 2c + w / 3. During channel c the
buffer reads the previous view's channel c + 1 (channels 0 and 1 during channel
0) into a ring of four previous-view channels, and writes the current view's
channel c - 1 from the current-view store. The reads of channel c + 1 are made
at beats j = 1 and 2 of channel c (j = 1 to 4 for channels 0 and 1 during
channel 0), and the writes of channel c - 1 at beats j = 5 and 6, two words a
bank each. Channel 255 is written in the two cycles after the view's last
beat. A word is therefore read at least 16 beats before
it is overwritten. Every bank access completes before the partition reports
``flt_idle``, and the banks are never accessed while ``bist_mode`` is high.

Each bank has its own port (lsf_bank_port), whose registers drive every input
of the macro and capture its read data, so that they can be placed beside it.
A bank input passes no logic after its register. The exception is A_MEN,
A_BIST_MEN and A_BIST_EN, which are held low while ``test_mode`` is high so
that scan shift never accesses a macro. The registers of one bank are listed
in the table below.

=========================  ====  ==================================  ==========
Register                   Bits  Loads                               Clock
=========================  ====  ==================================  ==========
A_MEN, A_WEN, A_REN        3     Every cycle                         Free
A_ADDR                     9     Every cycle                         Free
A_DIN[59:0]                60    Write strobe of the schedule        Gated
BIST enable, A_BIST_MEN,   14    While the bank's test runs, and     Gated
A_BIST_WEN, A_BIST_REN,          one cycle after
A_BIST_ADDR, A_BIST_DIN
Read pending               1     Every cycle                         Free
Read capture               64    Cycle after the macro samples a     Gated
                                 read
=========================  ====  ==================================  ==========

The access registers load in the cycle after the schedule decodes an access,
and the write data is picked from the current-view store in the decode cycle,
so the macro samples a write in the same cycle as before. A_BIST_DIN is all
zeros or all ones in March C-, so one flop drives its 64 pins. The BIST
registers load the engine's next access, so each macro sees the BIST cycles
of section 10 unchanged. A_DOUT is captured at the end of the cycle after the
read is sampled, and the ring loads from the capture register one cycle later.
The BIST engine checks the capture register in place of a read data register
of its own. None of these registers is on the path from a window to its
output, so the latency of section 8 is unchanged at both widths.

The top keeps the buffer's state in STATUS.buffer_valid and a view_clean flag.

* Reset, an abort and a BIST start clear buffer_valid.
* A VIEW word sets view_clean, and a BIST start clears it.
* When a view completes its 4096th beat, buffer_valid takes view_clean.
* ``smp_use_prev`` is buffer_valid as the VIEW word leaves it, after any
  abort, and falls for the rest of the view when BIST starts.

A view that was running when BIST started therefore fills the buffer without
making it valid, and the first view begun after BIST ends uses current-view
samples throughout.

7 Flow control and control words
================================

The pipeline never stalls. lsf_link_tx holds an output queue large enough for
every value that can be in flight, and ``in_ready`` falls while its free space
is below that figure. The queue's fill reaches ``in_ready`` through three
registers: the space flag beside the queue, a relay at the west end of the
spine and ``in_ready`` itself. ``in_ready`` in cycle t+3 therefore still
follows the fill of cycle t. A word accepted in that cycle leaves within the
bound of 28 cycles, so its value is written to the queue by cycle t+30. At
most one beat a cycle is written, so 31 values (IN_FLIGHT) can arrive after
the fill of cycle t. The queue holds 32 words and the output register one
more, so ``in_ready`` may be high only while at most 2 words are held. An
assertion in lsf_link_tx (queue_write_when_full) fails on a write to a full
queue in every run of the testbench. At the chosen width of 10 the need is
28 values, and the stall_full case, with a full input stream into each
output hold, fails the assertion with a threshold of 27.

``in_ready`` is low in the cycle after a VIEW, WRITE or READ word is accepted.
The pin register holds the word for decoding in the next cycle, so this cycle
is taken from the word's opcode at the pins.

VIEW, WRITE and READ wait, with ``in_ready`` low, until every window that has
closed has left at ``out_*`` (the drain). A VIEW then queues its view header,
computes REF through lane 0, counts itself in VIEW_COUNT, aborts a view with 1
to 4095 beats (ABORT_COUNT) and starts the new view. A WRITE then writes its
register and a READ queues its response. Control words with an unknown opcode
and data words outside a view are dropped and counted in DROP_COUNT without a
drain. Row constants, thresholds and weights apply to samples accepted after
the WRITE. Log tables and REF apply to values whose windows close after the
control word.

The drain is complete when lsf_link_rx has seen, after a settling time of the
spine's depth, that every partition reports ``flt_idle``, the log lanes are
empty and the output queue has sent its last word. The saturated-value flags
and their sum (section 9) must be zero as well, which adds at most two cycles
to a drain.

8 Pipeline and latency
======================

Latency counts from the cycle in which a window's closing beat is accepted at
``in_*`` to the cycle in which its value is accepted at ``out_*`` with
``out_ready`` high. The table below gives the steps at the planned width
(WIDE_SAMPLES = 18) and the chosen width of 10, where the sorter has seven
layers in four stages. Both totals lie within the 28 cycles allowed.

=============================================  ========  ========
Step                                           Width 18  Width 10
=============================================  ========  ========
Input pin register                             1         1
Input skid register and decode                 1         1
Spine distribution and partition input         2         2
Column write and window issue (closing queue)  3         3
Neighborhood gather                            1         1
Sorter, two compare-exchange layers a stage    6         4
Trimmed sum and reciprocal scaling             3         3
Blend                                          2         2
Partition output register and spine            2         2
Log conversion with the table port register    5         5
Output register                                1         1
Total                                          27        25
=============================================  ========  ========

Release 2.0 (6.944 ns) added the two register stages below on the path from
window to output. The testbench measures 25 cycles at the width of 10, against
23 before.

==========================  ===========  ================================================
Stage                       Unit         Path that needed it
==========================  ===========  ================================================
Input pin register          lsf_link_rx  ``in_*`` through decoding to the input register
                                         and its clock gate, against the input budget of
                                         3.594 ns
Table port register         lsf_log      Leading-one normalization and the address select
                                         to ``A_ADDR``, against the 256x32 read, which
                                         leaves about 1 ns
==========================  ===========  ================================================

A throughput of four samples per cycle gives a view in 4096 beats. One VIEW
word and its drain add about 40 cycles, within the 4200 allowed.

9 Clocks and resets
===================

``clk`` clocks every data-path register and the 16 SRAMs. ``tck`` clocks only the
test access port. Every signal between the domains passes through lsf_sync. The
BIST request crosses as a toggle. The BIST results are held stable behind the
done flag, which crosses through lsf_sync, so the test access port reads them as
qualified data.

Each reset is asserted asynchronously and released through lsf_reset_sync in its
own domain. Each partition synchronizes its own copy of ``rst_n``. In scan test
(``test_mode`` high) the synchronizers are bypassed. The BIST request toggle
and its synchronized copies in ``clk`` are reset by ``rst_n`` only, released
in each domain through its own synchronizer, so that neither reset alone can
make an edge that starts BIST. Minimum reset lengths and the effect of one
domain's reset alone are given in the interface document, section 7.

Clock gates (lsf_clock_gate, a latch-based gate with ``scan_en`` on its test
enable) serve the enable of every pipeline stage. Register groups that hold
their value for most cycles are gated as well, each by its own load condition,
as the table below lists. State machines, pulse flops and the BIST request
synchronizer stay on the free-running clock, so a request from ``tck`` or from
the link is always seen and every pulse falls in the cycle after it rises. A
gated register holds the same value as before in every cycle in which it is
used, so no port, register read or cycle count changes. The flop counts are read from synthesized netlists of
release 1.1, and those of the bank ports and the partition's engine from
release 2.0. The partition's come from its own synthesis, and the top's from
each of its three units synthesized alone, because the whole top needs the
partition's layout views.

================  ==========================================  ===========================================  =====
Unit              Group                                       Gate enable                                  Flops
================  ==========================================  ===========================================  =====
lsf_part_config   GAIN and NOISE of each row, 32 gates        WRITE to that row's GAIN or NOISE            512
lsf_part_config   FORCE, T_WIDE, T_MID, W_WIDE, W_MID,        WRITE to that register                       52
                  one gate each
lsf_part_config   ``cfg_rvalid``, ``cfg_rdata``               READ that the partition answers, or          33
                                                              ``cfg_rvalid``
lsf_mbist_engine  Fail flags and signature of the             Registered ``bist_mode`` (``test_active``    35
                  partition's engine                          in the partition)
lsf_bank_port     A_DIN, 60 bits in each bank                 Write strobe                                 180
lsf_bank_port     Read capture, 64 bits in each bank          Read pending of that bank                    192
lsf_bank_port     BIST registers, 14 in each bank             That bank's BIST enable, next or held, or    42
                                                              reset
lsf_config        ``cfg_addr``, ``cfg_wdata``,                ``command_valid``                            105
                  ``table_addr``, ``table_wdata``, header
                  and response fields
lsf_config        Response data                               ``command_valid``, or a READ in flight       32
lsf_config        VIEW_COUNT, ABORT_COUNT, DROP_COUNT,        Its own increment                            48
                  one gate each
lsf_config        REF                                         Result of the reference lane                 24
lsf_config        SAT_COUNT                                   Nonzero sum of flags, or a VIEW              14
lsf_config        STATUS.tables_stale                         End of BIST, or a WRITE to a table           1
lsf_mbist_engine  Read data, fail flags and signature of the  ``bist_mode``                                164
                  table engine
lsf_mbist_ctrl    MBIST_STATUS fail flags, MBIST_SIG          ``bist_mode``                                176
================  ==========================================  ===========================================  =====

In all, 632 of the 655 flops of lsf_part_config and the partition's BIST
engine sit behind 39 gates, and 414 of the 453 flops of the bank ports behind
9. At the top, 550 of the 606 flops of lsf_config, the table BIST engine and
lsf_mbist_ctrl sit behind 9. The rest are state, pulse and
synchronizer flops.

SAT_COUNT sits in lsf_config. It came in release 1.2 as an ECO and is part
of the RTL from release 1.3. Each log lane's output is
compared with 0xFFFF and the result registered as a flag, the four flags are
added into a registered sum, and the count adds the sum. The flags and the
sum stay on the free-running clock, because a flag behind a gate would hold
its last 1 and be added again in every idle cycle. The count has a gate of
its own, opened by a nonzero sum or a VIEW, and is never clocked from the
VIEW_COUNT gate, which opens only at the clear.

Every gate of a group with a reset also opens while that reset is asserted.
The clear is asynchronous and needs no clock edge, but a two-state simulator
that starts with the reset already low sees no edge of it.

Three rules keep the gated groups exact. First, the read response is never
gated by the write enable, because ``cfg_rvalid`` and ``cfg_rdata`` must load
an answer and return to zero in the cycle after it. Second, the BIST results
are gated from the registered ``bist_mode``, which rises before the first
start and falls on the edge that loads the controller's results, after the
engines' last signature step. The engines' read flags and ``bist_end`` stay on
the free clock, because a gate that closed on the edge that sets a flag would
leave it set and add steps on zero data to the next bank's signature. Third,
no register of lsf_config is written by a WRITE, so none of its gates follows
the write enable, and its state machine and pulses stay ungated.

10 Memory BIST
==============

An MBIST_START update flips the request toggle. lsf_mbist_ctrl sees the edge in
``clk`` and runs the sequence below.

1. Set the running flag of MBIST_STATUS and clear the done flag, the one
   flag that MBIST_STATUS shows as done and STATUS as bist_done. Request a
   drain from lsf_link_rx, which holds ``in_ready`` low from the next word
   boundary, and wait until the drain is complete.
2. Raise ``bist_mode``. Clear buffer_valid and view_clean and drop
   ``smp_use_prev``.
3. For bank b = 0, 1, 2, pulse ``bist_start`` with ``bist_bank`` = b in every
   partition and, with bank 0, start the table engine. Wait for every
   ``bist_done``. At most eight macros are under test at any time.
4. Drop ``bist_mode``, clear the running flag, set tables_stale, the done flag
   of step 1 and bist_fail, and release ``in_ready``.

Each engine runs one pass of March C- (up w0, up r0w1, up r1w0, down r0w1,
down r1w0, down r0), in which 0 and 1 stand for the all-zero and all-one
word, so a run takes 10N + 4 cycles for N words. The table engine's reads pass
the BIST port registers and the capture flop of each lane, so it checks each
read two cycles later than a partition engine and stays two cycles longer in
its ramp-down (10N + 6 cycles). A memory's fail flag is set
on the first mismatch. The 32-bit signature register is set to all ones by
reset and by clear. In every cycle in which read data is checked it takes one
step for each 32-bit slice of the read data, memory 0 first and bits [31:0]
of a word before bits [63:32]. A step is s = (s << 1) XOR (0x04C11DB7 if
s[31] was set) XOR slice. A memory not under test gives zero slices, so a
partition engine takes six steps a read and the table engine four. A
partition's signature covers banks 0, 1 and 2 and is cleared with bank 0. A
run without faults gives 0x3F6FF118 in each partition and 0x91DE3D48 for the
tables. The engine raises a macro's
A_BIST_EN two idle cycles before its first access and drops it two idle cycles
after its last, so no macro is accessed in the cycle before or after
A_BIST_EN changes. The table's BIST port registers delay every BIST input
alike, which keeps these idle cycles, and they are clocked only while the
engine or the register holds A_BIST_EN.

11 Partition interface
======================

The table below lists the ports of ``lsf_part``. Every input is registered
inside the partition and every output comes from a register.

==================  ====  =====  =====================================================
Port                Dir   Width  Description
==================  ====  =====  =====================================================
clk                 in    1      Core clock
rst_n               in    1      Core reset, synchronized inside
scan_en             in    1      Scan shift enable
test_mode           in    1      Scan test mode
scan_in             in    3      Scan chain inputs
scan_out            out   3      Scan chain outputs
smp_valid           in    1      A beat of the current view
smp_beat            in    12     Beat number b within the view
smp_data            in    20     Own lane's sample, local row j
smp_border          in    20     Border row: lane q+1 at j = 0, lane q-1 at j = 15
smp_view_start      in    1      Pulse at a VIEW word, restarts the beat schedule
smp_use_prev        in    1      The previous view in the buffer is valid
cfg_part_id         in    2      Partition number q, tied at the top
cfg_valid           in    1      Configuration access
cfg_write           in    1      Write when high, read when low
cfg_addr            in    16     Register address
cfg_wdata           in    32     Write data
cfg_rvalid          out   1      Read data valid, 3 cycles after a read it answers
cfg_rdata           out   32     Read data, zero when cfg_rvalid is low
flt_valid           out   1      Filtered value valid
flt_data            out   20     Filtered value
flt_idle            out   1      No closed window and no bank access outstanding
bist_mode           in    1      Memory BIST in progress, functional access stops
bist_start          in    1      Pulse, test bank bist_bank
bist_bank           in    2      Bank under test
bist_done           out   1      Bank test finished, cleared by bist_start
bist_fail           out   3      Fail flag of each bank, cleared by bist_start of bank 0
bist_signature      out   32     Signature over banks 0 to 2, cleared with bist_fail
==================  ====  =====  =====================================================

A partition answers a read of GAIN and NOISE for its own rows and, in
partition 0, of FORCE, the thresholds and the weights. Every partition takes
writes to FORCE, the thresholds and the weights, and writes to GAIN and NOISE
for its own rows.

The ``cfg_`` bus carries one access a cycle, and accesses take effect in the
order in which they are presented. A READ returns the value left by every
WRITE presented before it, including a WRITE in the cycle just before. A
WRITE presented after a READ leaves the answer to that READ unchanged, also
while the answer is pending and in the cycle in which ``cfg_rvalid`` is high.
The table below gives the answer to a READ of one register presented in cycle
t, which is answered in cycle t+3, for each cycle of a WRITE of the same
register. It holds for GAIN and NOISE of the rows that the partition holds
and, in partition 0, for FORCE, the thresholds and the weights.

=================================  ======================================
WRITE presented in cycle           Answer of the READ
=================================  ======================================
t-1 or earlier                     Value written, as stored
t+1, t+2 or t+3                    Value before the WRITE
=================================  ======================================

``smp_view_start`` arrives at least three cycles before the first beat of the
view. ``flt_valid`` pulses for every window in issue order. Values of the four
partitions for one issue cycle arrive at the top in the same cycle.

12 Sizing
=========

The width of the wide neighborhood (WIDE_SAMPLES in ``lsf_pkg``) may lie
between 10 and 18 and is set so that a partition comes nearest 27,000 cells.
The partition was synthesized at the slow corner for 7.8125 ns at several
widths, with the results below.

=============  ======  =========  ===================================
WIDE_SAMPLES   Cells   Registers  Note
=============  ======  =========  ===================================
10             27,420  6,142      chosen
12             29,972  6,402
14             32,228  6,874
18             36,863  7,613      planned width
=============  ======  =========  ===================================

The sorter (about 11,000 cells at 18 and 4,300 at 10) and the gather move
the size most. A width of 10 comes nearest the estimate, so the wide
neighborhood holds the 3x3 window of the current view and the center sample
of the previous view. The remaining logic is not padded and no function is
cut to reach the figure.
