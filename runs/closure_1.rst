=================================================================
Run closure-1: clock slew, bank branch and the out_ready class
=================================================================

Run closure-1 built both levels with the registered macro interfaces, the
pin registers and the interface placement rules (commit 7079e83, 8 threads)
and ran the sign-off command, the clock-tree check and the fill-timing
check on the result. Four changes followed, each built on a copy of the
stages before it and judged by the same checks. Timing is at the slow
corner, hold at the fast one.

1 Findings on the first build
=============================

Sign-off's clock check failed in the partition on 16 capture registers of
bank 0:

::

   FAIL  clocks       12 of 15 items passed
         fail slew/func/typ_1p20V_25C: 182.46 ps (at most 150),
         u_view_buffer.g_bank[0].u_port.read_data[23]$_DFF_P_/CLK; 16 of 6400 pins over

The tree builder had put eight capture registers spread over 380 um of the
bank's pin edge on one ``sg13g2_buf_2`` leaf (0.07 pF of wire, 0.30 ns slew
at the slow corner).

The clock-tree check failed on the flat offset at the fast corner, 0.083 ns
against 0.050 ns. The partitions' flops arrived 0.079 ns later than in
release 1.3 at the slow corner and 0.088 ns later at the fast one, nearly the
same at both corners. The top aims its registers at the slow corner with
cell delay, which shrinks 2.3 times from slow to fast, so it could not
follow. The cause was the partition's clock input net: the tree's root had
moved 320 um north with the new registers at the banks, and its input shared
the input buffer's net with the 1.1 mm to the bank stack, which gave 0.12 ns
of wire and a slew of 0.29 ns at the root's input at the slow corner, and
0.10 ns at the fast one.

The fill-timing check failed at the top, at -0.083 ns with fill against
+0.031 ns without, on the output queue's entry clock gates:

::

   Startpoint: out_ready (input port clocked by clk)
   Endpoint: u_link_tx.g_entry[30].u_entry_gate.u_gate
             (rising clock gating-check end-point clocked by clk)
                        3.563    3.563   clock network delay (propagated)
                        3.900    7.463 v input external delay
   ...  12 cells  ...
                        2.207    9.151   clock network delay (propagated)
                                -0.083   slack (VIOLATED)

Port budgets count from the mean arrival at the top's registers (3.56 ns),
while the entry gates take their clock 1.2 ns earlier, above the trees of
their 69 registers. Synthesis had also put ``out_ready`` five gates deep
in the enables, and the placer had put the queue 2.6 mm west of the east
pins, where it had been in release 1.3 too.

2 Changes
=========

The table below lists each change, the commit that made it and what it
gave.

=======  =====================================================  ==============================================
Commit   Change                                                 Result
=======  =====================================================  ==============================================
389ccbb  Partition ECO: tree cells whose loads exceed 150 ps    58 cells sized up; sign-off's clock check
         at the slow corner on the routed wires are sized up    passes (15 of 15)
         ahead of the balance, legalized alone (6ba37f5)
4196052  Partition clock: the banks hang on a branch buffer     Latest partition flop 2.096 to 1.836 ns;
         beside the clock input, off the root's net             flat offset -0.019 ns slow, +0.040 ns fast;
                                                                partition spread 0.157 to 0.140 ns
610986b  Output queue: each entry's two enables kept as wires   Top +0.031 to +0.078 ns without fill, -0.036
         of their own (out_ready one gate from the clock gate)  ns with it; synthesis did not keep the wires
420d71e  Top place stage: the link transmitter held to the      Placement -3.38 ns, global route failed on
         spine east of the partitions' mouth by a region        congestion (3,806 nets across a 1,936-track
                                                                edge); taken out again in fa7b9bd
26a49d8  Top ECO: setup margin of the repair on filled wires    Top +0.250 ns without fill
         0.05 to 0.15 ns
=======  =====================================================  ==============================================

3 Figures
=========

The table below gives the checks' figures on the first build and on the
last one (commit 26a49d8, with the names of commit f558556's partition clock
branch the only difference from the release sources).

==========================================  ================  ================
Figure                                      7079e83           26a49d8
==========================================  ================  ================
Partition setup, final, slow                +0.208 ns         +0.138 ns
Partition hold, final, fast                 +0.066 ns         +0.055 ns
Partition setup with fill, slow             +0.166 ns         +0.080 ns
Top setup, final, slow                      +0.031 ns         +0.250 ns
Top hold, final, fast                       +0.056 ns         +0.057 ns
Top setup with fill, slow                   -0.083 ns         +0.074 ns
Spread of flop arrivals, partition          0.157 ns          0.140 ns
Spread of flop arrivals, top                0.142 ns          0.336 ns
Flat offset, slow / fast                    -0.013 / +0.083   -0.019 / +0.040
Sign-off clock check, partition             fail (182 ps)     pass
==========================================  ================  ================

The top's spread rose to 0.336 ns, with the table BIST engine's read delay
registers latest. It stays listed in ``signoff/pending`` under
``clock_skew``, as the plan allows for release 2.0. The partition's setup
with fill is lower than before, since the routed repair works on different
paths, and passes.
