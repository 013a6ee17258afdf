=============================
Jewelweed-LSF interface
=============================

Jewelweed-LSF (``lsf_top``) takes one detector sector as four 20-bit counts per
beat from the link receiver and sends four 16-bit attenuation values per beat to
the slip-ring framer. Every port is synchronous to ``clk`` except the test access
port, which runs on ``tck``. This document gives what is seen at the ports and in
the registers. The data path and its arithmetic are specified in the
specification, sections 3 to 5.

1 Ports
=======

The table below lists every port of ``lsf_top``.

=================  ====  =====  =========================================================
Port               Dir   Width  Description
=================  ====  =====  =========================================================
clk                in    1      Core clock, 144 MHz (20 MHz in scan shift)
rst_n              in    1      Core reset, active low, asynchronous assertion
in_valid           in    1      Input word valid
in_ready           out   1      Input word accepted when high together with ``in_valid``
in_ctrl            in    1      Input word is a control word
in_data            in    80     Input word
out_valid          out   1      Output word valid
out_ready          in    1      Output word accepted when high together with ``out_valid``
out_ctrl           out   1      Output word is a control word
out_keep           out   4      Lanes that hold a value (all ones on control words)
out_data           out   64     Output word
tck                in    1      Test clock, 20 MHz, asynchronous to ``clk``
tms                in    1      Test mode select
tdi                in    1      Test data in
tdo                out   1      Test data out, changes on the falling edge of ``tck``,
                                driven 0 outside Shift-IR and Shift-DR, never high
                                impedance
trst_n             in    1      Test logic reset, active low, asynchronous assertion
scan_en            in    1      Scan shift enable
test_mode          in    1      Scan test mode, bypasses the reset synchronizers
scan_in            in    16     Scan chain inputs
scan_out           out   16     Scan chain outputs
=================  ====  =====  =========================================================

Scan chains 0 to 11 belong to the partitions (three each, partition q on chains
3q to 3q+2), chains 12 to 14 to the top's ``clk`` domain and chain 15 to the top's
``tck`` domain.

2 Input words
=============

A word is transferred in each cycle in which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` comes from a register, and ``in_valid``, ``in_ctrl``
and ``in_data`` are taken by registers at the pins. ``in_ready`` is low in the
cycle after a VIEW, WRITE or READ word is transferred, and stays low until that
word has acted. A data word (``in_ctrl`` = 0) carries four 20-bit counts, one per lane.
Lane q occupies ``in_data[20q+19:20q]`` and holds detector row 16q + j of channel
c in beat b = 16c + j of a view (0 <= b <= 4095).

A control word (``in_ctrl`` = 1) holds an opcode in ``in_data[79:76]``. The
table below gives the control words.

======  ======  ==============================================================
Opcode  Name    Fields
======  ======  ==============================================================
1       VIEW    view number ``[47:32]``, reference count I0 ``[19:0]``
2       WRITE   register address ``[63:48]``, data ``[31:0]``
3       READ    register address ``[63:48]``, tag ``[47:32]``
other   none    ignored and counted in DROP_COUNT
======  ======  ==============================================================

Bits not listed are ignored.

3 Output words
==============

While ``out_valid`` is high and ``out_ready`` low, ``out_valid``, ``out_ctrl``,
``out_keep`` and ``out_data`` hold.

A data word (``out_ctrl`` = 0) carries in lane q (``out_data[16q+15:16q]``) one
value of partition q, rows 16q to 16q+15. ``out_keep[q]`` is high when lane q
holds a value. Each lane carries its values in the order in which their windows
close: rows 1 to 15 and then row 0 of each channel, channels 1 to 254 in order.
In lane 0 row 0 of a channel comes first, ahead of rows 1 to 15 of the same
channel. The packing of values into beats across lanes is not part of the
interface. A view gives 254 x 16 values in each lane. A value is unsigned 4.12,
-ln(I/I0) in units of 2^-12, saturated at 0xFFFF.

A control word (``out_ctrl`` = 1, ``out_keep`` = 4'b1111) is one of the words in
the table below.

=================  ===========================================================
Word               Fields
=================  ===========================================================
View header        ``[63:60]`` = 1, view number ``[47:32]``, I0 ``[19:0]``
Read response      ``[63:60]`` = 3, tag ``[47:32]``, register data ``[31:0]``
=================  ===========================================================

Unlisted bits of a control word are 0. Control words leave in the order of the
control words that caused them, and each one leaves after every value whose
window closed before its control word was accepted and before any value whose
window closes after it.

4 Registers
===========

Registers are written by WRITE and read by READ. Addresses are 16 bits. The
table below gives the register map. Every register reads back what was written,
limited to its width, unless the table says otherwise.

==================  ===========  =====  ==========  ==============================================
Address             Name         Width  Reset       Description
==================  ===========  =====  ==========  ==============================================
0x0000              ID           32     0x4C534601  Read only
0x0001              STATUS       6      see below   Read only
0x0002              VIEW_COUNT   16     0           VIEW words accepted, wraps, read only
0x0003              ABORT_COUNT  16     0           Views aborted by an early VIEW, wraps, read only
0x0004              DROP_COUNT   16     0           Data words outside a view and control words
                                                    with an unknown opcode, wraps, read only
0x0005              REF          24     0           ln(I0) of the current view, read only
0x0006              SAT_COUNT    14     0           Values of 0xFFFF sent since the last VIEW,
                                                    read only (release 1.1 reads 0 here)
0x0010              FORCE        2      0           0 choose by variance, 1 single, 2 3x3, 3 wide
0x0011              T_WIDE       16     0x0100      Wide threshold, unsigned 4.12
0x0012              T_MID        16     0x0029      3x3 threshold, unsigned 4.12
0x0013              W_WIDE       9      0x100       Wide blend weight, 0 to 256 (bits [8:0] are
                                                    taken and a value above 256 is stored as 256)
0x0014              W_MID        9      0x080       3x3 blend weight, as W_WIDE
0x0100 + r          GAIN[r]      12     0x100       Gain of row r (0 to 63), unsigned 4.8
0x0200 + r          NOISE[r]     20     0           Noise variance of row r (0 to 63), counts
0x1000 + 256q + i   LOG[q][i]    32     undefined   Log table of lane q (0 to 3), entry i (0 to 255)
other               none         0      none        Writes are ignored, reads return 0
==================  ===========  =====  ==========  ==============================================

The table below gives the bits of STATUS.

===  ============  =====  ===================================================
Bit  Name          Reset  Meaning
===  ============  =====  ===================================================
0    in_view       0      A view has begun and has fewer than 4096 data words
1    buffer_valid  0      The view buffer holds a complete previous view
2    tables_stale  1      No log table has been written since reset or BIST
3    none          0      Reserved, reads 0
4    bist_done     0      The last requested memory BIST run has completed.
                          Cleared by ``rst_n`` and when a request reaches the
                          core, set when its run ends (the done flag of
                          MBIST_STATUS)
5    bist_fail     0      The last memory BIST found a fault
===  ============  =====  ===================================================

STATUS holds no running flag for memory BIST. A READ is answered only after
its drain, and a BIST run holds ``in_ready`` low from its own drain to its
end, so no READ can be answered while a run is in progress. A flag in bit 3
would be seen set only by a READ that was already waiting for its drain when
a request arrived, and then for a run that has not yet started. A run is
requested and polled at the test access port, whose MBIST_STATUS register
holds the running flag (section 6), so bit 3 is kept reserved and bits 4 and
5 keep their places.

SAT_COUNT counts the values sent at ``out_*`` that equal 0xFFFF, lane by
lane, since the last VIEW took effect, so a beat
with three saturated lanes adds three. Both sources of 0xFFFF are counted, a
zero segment (a filtered count of 0) and rounding overflow, but the view
header's REF is not a value and is not counted. The count is cleared by
``rst_n`` and by each VIEW once its drain is complete, and WRITE, READ, data
words outside a view and memory BIST leave it unchanged. A view gives at most
4 x 254 x 16 = 16,256 values, so the 14 bits never wrap, and a READ returns
the count in bits ``[13:0]`` with bits ``[31:14]`` at 0. The register came
in release 1.2 and is part of the RTL from release 1.3. In release 1.1 the
address falls to the partitions' bus, where no register answers, and a READ
of 0x0006 returns 0.

A log table entry holds the segment value in bits ``[19:0]`` (unsigned 0.20)
and the slope to the next entry in bits ``[31:20]``. Entry i is expected to hold
round(ln(1 + i/256) x 2^20) and the difference to entry i+1, with 726817
(ln 2 x 2^20) after entry 255, but the tables are free memory and the design
uses whatever is written. A READ of a table entry returns the stored word.

5 Outcomes where requests meet
==============================

Requests that can meet on one address or resource are resolved as in the table
below.

==================================  ===========================================================
Case                                Outcome
==================================  ===========================================================
WRITE or READ in mid-view           ``in_ready`` is low until every value whose window has
                                    closed has left at ``out_*``. The WRITE then takes effect
                                    and the READ response is queued. The view goes on.
WRITE to GAIN, NOISE, FORCE,        Applies to data words accepted after the WRITE. Words
thresholds or weights               accepted before it keep the neighborhood and weight they
                                    were given on arrival.
WRITE to a log table or VIEW        Applies to exactly the values whose windows close after
(reference)                         the control word, because the drain has emptied the
                                    pipeline. A table write never meets a lookup.
READ after WRITE to one address     Returns the written data.
WRITE and READ of one register on   Take effect in the order presented. A READ returns the
a partition's ``cfg_`` bus          value of every WRITE presented before it, in the cycle
                                    just before included. A WRITE presented after a READ,
                                    up to and in the cycle of its answer, leaves the answer
                                    unchanged (specification, section 11).
READ of SAT_COUNT                   The drain also waits until the count has taken every
                                    saturated value that has left the log lanes, so the
                                    answer counts exactly the values ahead of the response
                                    in the output stream since the last VIEW.
VIEW and SAT_COUNT                  The count is cleared when the VIEW takes effect, after
                                    its drain. A value that left before the VIEW is counted
                                    in the view before it and never in the new one. A READ
                                    right after the VIEW returns 0.
WRITE to SAT_COUNT                  Ignored, as for every read-only register.
VIEW in mid-view (1 to 4095 data    The view is aborted after the drain. Windows still open
words of the view accepted)         never give values. ABORT_COUNT is incremented and the view
                                    buffer is marked invalid.
VIEW directly after VIEW            No abort. The view buffer keeps its state.
Data words outside a view           Accepted, dropped and counted in DROP_COUNT. This includes
                                    words before the first VIEW and after the 4096th data word.
out_ready held low                  Values wait in the output queue. ``in_ready`` falls while
                                    the queue's free space is below the number of values that
                                    can be in flight, so no value is lost. Every value whose
                                    window has closed leaves once ``out_ready`` rises.
View buffer read and write of       Never meet, because the previous view's word is read at
one word                            least 16 beats before the current view overwrites it.
Memory BIST against traffic         BIST starts only after the drain and holds ``in_ready``
                                    low until it ends. A view in progress then goes on.
BIST against a pending WRITE        A control word is either taken before the BIST's drain
                                    begins and completed before BIST starts, or taken after
                                    BIST ends. No accepted WRITE is lost.
BIST and SAT_COUNT                  BIST waits for the same drain as a READ and leaves the
                                    count unchanged.
BIST and the view buffer            BIST start marks the buffer invalid. It becomes valid again
                                    when a view whose VIEW word was accepted after BIST ended
                                    completes with 4096 data words.
BIST and the log tables             BIST leaves every table entry at 0 (March C- ends with a
                                    read of zeros) and sets tables_stale. Values computed
                                    before the tables are written again are undefined.
==================================  ===========================================================

6 Test access port
==================

The test access port follows IEEE 1149.1 with a 4-bit instruction register. The
table below gives the instructions. An unlisted code selects BYPASS.

======  ============  ====  =====================================================
Code    Instruction   DR    Description
======  ============  ====  =====================================================
0x1     IDCODE        32    0x14C53001, selected after test logic reset. Bits
                            [11:1] (manufacturer identity) are 0, which is no
                            JEP106 code.
0x8     MBIST_START   1     Update-DR with a 1 requests one memory BIST run. An
                            update made while a run is requested or in progress
                            is ignored.
0x9     MBIST_STATUS  18    ``{fail[15:0], running, done}``, done in bit 0
0xA     MBIST_SIG     160   Five 32-bit signatures, partition 0 in bits [31:0],
                            partition q in [32q+31:32q], log tables in [159:128]
0xF     BYPASS        1     Bypass register
======  ============  ====  =====================================================

Fail bits 3q to 3q+2 belong to banks 0 to 2 of partition q and bits 12 to 15 to
the log tables of lanes 0 to 3. The fail flags and signatures are captured
only when the done flag, synchronized to ``tck``, is set, and read as 0 while
it is clear. They stay stable until the next run starts. A run takes about
3 x (10 x 512 + 4) = 15,372 ``clk`` cycles, the tables running beside bank 0.

7 Resets
========

``rst_n`` resets the ``clk`` domain and ``trst_n`` the ``tck`` domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its own
domain. The minimum lengths are given in the table below.

=======  ==============  =========================================================
Reset    Minimum length  Reason
=======  ==============  =========================================================
rst_n    4 ``clk``       Two cycles clear the release synchronizer of each partition
         cycles          and of the top, two more cover the first flops behind them
trst_n   2 ``tck``       Two cycles clear the release synchronizer
         cycles
=======  ==============  =========================================================

The BIST request toggle in the ``tck`` domain is cleared by ``rst_n`` alone,
asynchronously, and released two ``tck`` cycles after ``rst_n`` rises. An
MBIST_START update whose Update-DR state is entered at the first rising ``tck``
edge after ``rst_n`` rises is ignored, one at the second may be ignored, and one
entered later is taken.

``in_ready`` stays low for at least 8 ``clk`` cycles after ``rst_n`` is
released, and ``out_valid`` is low from the assertion of ``rst_n`` until
after its release. A reset of ``rst_n`` alone loses every value in flight,
clears all registers to their reset values, aborts a BIST run and clears the
BIST request. The test access port then reads done 0. A reset of ``trst_n``
alone returns the test access port to Test-Logic-Reset with IDCODE selected. It
neither starts nor stops a BIST run and leaves the data path untouched.
