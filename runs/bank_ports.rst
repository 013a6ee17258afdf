====================================================
Run bank-ports-1: registered bank inputs and capture
====================================================

At 6.944 ns the bank clock must lead the capture flops, which leaves each
bank input about 5.0 ns from its launch flop. Release 1.3 drove A_DIN from the
access address register through the sample select and shared one access
register between the three banks, and the previous-view ring loaded straight
from A_DOUT, so every A_DOUT bit had eight ring flops and the BIST read data
register as loads. Commit a57331f gives each bank a port (lsf_bank_port) with
its own registers for every macro input and a capture register for A_DOUT.
The write word is picked in the decode cycle and held behind the write
strobe. The BIST registers load the engine's next access, and the engine
checks the capture register, so no cycle changes at the partition ports.

The partition was synthesized and laid out at 6.944 ns on commit a57331f
and, for comparison, on the commit before it (8875072), each in a build
folder of its own. The final stage of a57331f was built after a change of
comments alone, which gives the same netlist.

1 Synthesis
===========

The table below compares the two netlists.

=================  =========  ===========  =======
Figure             8875072    a57331f      Change
=================  =========  ===========  =======
Cells              26,156     26,478       +322
Registers          6,142      6,400        +258
Clock gates        209        218          +9
Area (um2)         945,274    957,928      +12,654
=================  =========  ===========  =======

The bank ports hold 453 flops. 39 are on the free-running clock (the three
enables and nine address bits of each bank, and a read-pending flag each),
180 are write data behind the write strobe, 192 are read capture behind the
read-pending flag and 42 are BIST registers behind the bank's BIST enable.
The engine loses its 192 read data flops, and the view buffer's own access
register keeps only what the ring needs (7 flops fewer) plus a 4-flop load
stage. The A_BIST_DIN bus is driven by one flop a bank, since March C- writes
only all-zero and all-one words.

In the synthesized netlist and in the netlist after global route, every
macro input pin is driven by a flop of its own bank through buffers only,
except A_MEN, A_BIST_MEN and A_BIST_EN, which pass one NOR2B gate with
``test_mode``. Every A_DOUT bit drives exactly one capture flop, A_CLK and
A_BIST_CLK share the clock net, and the per-bank copies were not merged. The
same trace on the netlist of 8875072 reports 639 misses.

2 Layout through global route
=============================

The table below gives the slow-corner setup slack of each stage and the
global route's figures before and after its repair.

==================================  =========  ========
Stage (slow corner)                 8875072    a57331f
==================================  =========  ========
Placement                           +0.153     +0.400
Clock tree                          +0.064     +0.286
Global route, before repair         +0.046     -0.190
Global route, after repair          +0.191     +0.319
Hold after global route             +0.100     +0.099
Fast corner setup / hold            +1.266 /   +1.327 /
                                    +0.100     +0.099
Cells                               33,382     33,462
==================================  =========  ========

The worst paths that touch the banks after the repair are listed below.

=================================  ==================  ==================
Path (after repair)                8875072             a57331f
=================================  ==================  ==================
Functional bank input, slow setup  +0.63 (A_DIN)       +2.64 (A_WEN)
BIST bank input, slow setup        +0.87 (A_BIST_DIN)  +1.96 (A_BIST_DIN)
A_DOUT to its capture, slow setup  +0.22 (ring flop)   +0.31 (capture)
Bank input, fast hold              +0.36 (A_ADDR)      +0.23 (A_ADDR)
=================================  ==================  ==================

Before the repair, the worst path of a57331f runs from the closing queue
(``u_column.queue_entry``) to the gather register through two long nets of
1.26 ns and 0.89 ns, and no longer touches a bank. The worst path of 8875072
there was A_DIN[16] of bank 1 at +0.05 ns. The single A_BIST_DIN flop drives
its 64 pins through a chain of 14 buffers along the macro edge, still with
1.96 ns to spare. The repair put two inverters between A_DOUT[1] of bank 2
and its capture flop, so the capture flops are not yet placed beside the
macros. Placing them is left to the floorplan.

3 Route and extraction
======================

Both commits were then built through the final stage and timed on extracted
wires. The table below gives the slow-corner setup slack and the fast-corner
hold slack.

====================================  ==================  ==================
Figure (extracted, 6_final)           8875072             a57331f
====================================  ==================  ==================
Setup, slow corner                    +0.214              +0.074
Hold, fast corner                     +0.061              +0.066
Functional bank input, slow setup     +0.30 (A_DIN)       +2.27 (A_WEN)
BIST bank input, slow setup           +0.63 (A_BIST_REN)  +2.14 (A_BIST_DIN)
A_DOUT to its capture, slow setup     +0.40 (ring flop)   +0.12 (capture)
Bank input, fast hold                 +0.41 (A_ADDR)      +0.30 (A_ADDR)
Cells                                 33,541              33,615
====================================  ==================  ==================

The bank inputs gain about 2 ns, but the setup slack of the partition falls
by 0.14 ns. Its worst path runs from ``beat[4]`` to the clock gate of a
current-view store row, whose enable drives 0.13 pF from a NOR2 of size 1
(1.53 ns), and is not a bank path. The third worst is A_DOUT[1] of bank 2 to
its capture flop at +0.12 ns: the flop sits about 0.13 pF of wire away from
the macro, behind two inverters, because the placer pulls it towards its
eight ring loads. The capture flops must be placed beside their macros
before the bank clock's lead can be used.

Sign-off's timing checks (``--only timing``) pass on a57331f at 6.944 ns
with 0.074 ns setup and 0.066 ns hold slack. Its equivalence and gate-level
simulation checks also pass (24 of 24 runs, on the synthesized and the final
netlist).

4 Function
==========

The locked testbench passes all twelve runs at both levels, and its latency,
view and workload figures (23, 4,128 and 20,839 cycles) equal those of
8875072. In the simulator, where the assertions are checked, the twelve runs
report no assertion failure, and the same runs with ``ring_hazard`` inverted
fail. Both partitions were also simulated side by side in the top testbench,
with every partition output compared in every cycle after reset, and no
output differed in any run. A copy whose busy flag also covered the ring load
differed in ``flt_idle`` in ten of the twelve runs, so the busy flag leaves
the ring load out.

Mutants pass their bars (26 of 30, and 19 of 20 in control logic). The one
survivor in the new code holds the ring load enable of one ring word high.
The word then reloads the same capture data until the next read, and only
BIST reads can change that data in between, after which the buffer is not
valid and the ring is refilled before a window uses it. No test can show it.

5 Not checked in this run
=========================

Power, IR drop, DRC and LVS were not run on a57331f, and neither was the
scan shift simulation.
