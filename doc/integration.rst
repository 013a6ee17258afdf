==================================
Jewelweed-LSF integration notes
==================================

Jewelweed-LSF (``lsf_top``) is a hardened block of 3451.20 x 2589.30 um in
IHP SG13G2 that filters one detector sector at 144 MHz. It holds four copies
of the hardened partition ``lsf_part``, the four log tables and the top's own
logic. The chip places it as one macro, feeds it from ten supply taps on its
north and south edges, and connects the link receiver on the west edge, the
slip-ring framer on the east edge and the test pins on the south edge. The
views that this note describes are built by ``make handoff`` (README,
building section). Unless stated otherwise, the figures come from run
release-3 on commit fd39197 (release 1.1). The top's pin positions are
those of release 2.0 from run interface-1, with the link pins spread over
the spine's height. The clock arrivals and the clock pin figures of release
1.3 come from run release-5, whose layout sources are those of commit
2c25c57, and those of release 2.0 from run release-6, whose layout sources
are those of commit 40c942f.

1 Outline and placement
=======================

The block is a rectangle with its origin at the lower left corner. It is
drawn in orientation N and may be placed in N or FS (mirrored about the x
axis) only, since the test pins must face south and the supply taps lie on
the north and south edges as the pad plan puts them. The table below gives
the outline.

=========================  ====================================
Item                       Value
=========================  ====================================
Outline                    3451.20 x 2589.30 um (8.94 mm2)
Aspect ratio               4:3
Placement grid             0.48 um in x, 3.78 um in y (core site)
Signal pins                Metal3 (west, east), Metal4 (south)
Supply taps                TopMetal2, on the core ring
Routing inside the block   Metal1 to TopMetal1 for signals
Obstructed layers          Metal1 to TopMetal2 over the whole outline,
                           except the pins
=========================  ====================================

The outline is a multiple of the placement grid in both directions, so the
block sits on the chip's rows when its origin does. Chip wires may cross the
block only above TopMetal2.

2 Pins
======

Every signal pin is 0.72 x 0.20 um (Metal3) or 0.20 x 0.72 um (Metal4) at
the edge, on the routing track grid. The table below gives the pins by
interface, with the range of their centers along the edge. The functions are
given in the interface datasheet, section 1.

==============  ======  ==========  ======  ======  ==========================
Pins            Dir     Interface   Side    Layer   Range along the edge (um)
==============  ======  ==========  ======  ======  ==========================
clk             in      clock       west    Metal3  y 1294.86
rst_n           in      reset       west    Metal3  y 1228.08
in_valid        in      link        west    Metal3  y 1483.02
in_ready        out     link        west    Metal3  y 1478.40
in_ctrl         in      link        west    Metal3  y 1106.28
in_data[79:0]   in      link        west    Metal3  y 1110.90 to 1474.20
out_valid       out     framer      east    Metal3  y 1483.02
out_ready       in      framer      east    Metal3  y 1477.98
out_ctrl        out     framer      east    Metal3  y 1106.28
out_keep[3:0]   out     framer      east    Metal3  y 1456.56 to 1472.52
out_data[63:0]  out     framer      east    Metal3  y 1111.32 to 1451.10
tck             in      test port   south   Metal4  x 1657.92
tms             in      test port   south   Metal4  x 1656.96
tdi             in      test port   south   Metal4  x 1656.00
tdo             out     test port   south   Metal4  x 1655.04
trst_n          in      test port   south   Metal4  x 1664.64
scan_en         in      scan        south   Metal4  x 1658.88
test_mode       in      scan        south   Metal4  x 1793.28
scan_in[15:0]   in      scan        south   Metal4  x 1659.84 to 1804.80
scan_out[15:0]  out     scan        south   Metal4  x 1645.44 to 1799.04
==============  ======  ==========  ======  ======  ==========================

The LEF abstract gives the exact position of each bit and the antenna values
of every signal pin (gate area, diffusion area and partial metal area by
layer), so the chip's antenna check can count the block's side of each net.

3 Supply
========

The block has one supply, VDD at 1.2 V nominal (1.08 V at the slow corner),
and ground VSS. Current enters only at ten taps, five for each net, each a
20 x 20 um pin on the ring's TopMetal2, three on the north edge and two on
the south edge. The table below gives the taps, with their currents at the
peak workload (an all-low-signal view at full rate, every sample taking the
widest neighborhood) and at 1.25 times that power.

=======  =======  ==================  ===========  ===========
Net      Edge     Center (um)         Workload     1.25 times
=======  =======  ==================  ===========  ===========
VDD      north    555.32, 2571.82     17.24 mA     21.55 mA
VDD      north    1705.60, 2571.82    11.65 mA     14.56 mA
VDD      north    2855.88, 2571.82    16.20 mA     20.24 mA
VDD      south    842.80, 17.48       22.87 mA     28.58 mA
VDD      south    2568.40, 17.48      20.10 mA     25.12 mA
VSS      north    595.32, 2546.82     15.38 mA     19.23 mA
VSS      north    1745.60, 2546.82    13.11 mA     16.39 mA
VSS      north    2895.88, 2546.82    16.21 mA     20.26 mA
VSS      south    882.80, 42.48       20.14 mA     25.18 mA
VSS      south    2608.40, 42.48      23.20 mA     29.00 mA
=======  =======  ==================  ===========  ===========

Each rail draws 88.05 mA at the workload (105.66 mW) and 110.06 mA at 1.25
times. The static drop is shared between the levels, because the drops of
the top and of a partition add, and the specification allows 2% per rail at
1.25 times the peak power. The table below gives the worst static drop of
each rail and the worst current density, as a share of the technology's DC
limit, at 1.25 times the peak power.

=================================  ===========  =============  ===========
Figure                             lsf_part     lsf_top        Combined
=================================  ===========  =============  ===========
Drop budget at 1.25 times          0.75%        1.25%          2.0%
Worst drop, VDD                    0.023%       0.324%         0.347%
Worst drop, VSS                    0.019%       0.315%         0.334%
Worst wire, share of DC limit      12.5% (M1)   31.3% (M1)
Worst via, share of DC limit       2.1% (V1)    8.1% (TV1)
=================================  ===========  =============  ===========

The table below gives the layer plan of both grids.

=====================  =========  ======================  ======  =========
Layer                  Level      Use                     Width   Pitch
=====================  =========  ======================  ======  =========
Metal1                 both       rails                   0.44    3.78
Metal5                 partition  over the banks          2.0     30.24
TopMetal1              partition  straps, supply pins     6.0     40.0
Metal5                 top        over the log tables     2.0     30.24
TopMetal1              top        spine and channel       4.0     65.6
TopMetal2              top        whole die               10.0    30.0
TopMetal1, TopMetal2   top        core ring               20.0    spacing 5
=====================  =========  ======================  ======  =========

4 Clocks and port budgets
=========================

The block has two clocks, asynchronous to each other. The table below gives
them. Uncertainty is 0.25 ns for setup and 0.05 ns for hold on both.

=========  ==========  ==========================  =========================
Clock      Pin         Period                      Use
=========  ==========  ==========================  =========================
clk        clk         6.944 ns (144 MHz)          core, functional and BIST
clk        clk         50 ns                       scan shift
tck        tck         50 ns (20 MHz)              test access port
=========  ==========  ==========================  =========================

Every port budget counts from the mean arrival of its clock at the block's
own registers, not from the clock pin. The table below gives that arrival
after the ``clk`` and ``tck`` pins, from sign-off of runs release-5
(release 1.3) and release-6 (release 2.0). In release 1.1 it was 4.580 ns
and 1.125 ns at slow, 1.831 ns and 0.426 ns at fast.

=========  ========  ===========  ===========
Clock      Corner    Release 1.3  Release 2.0
=========  ========  ===========  ===========
clk        slow      3.223 ns     3.157 ns
clk        typical   1.982 ns     1.942 ns
clk        fast      1.283 ns     1.260 ns
tck        slow      1.139 ns     1.066 ns
tck        typical   0.683 ns     0.653 ns
tck        fast      0.424 ns     0.415 ns
=========  ========  ===========  ===========

The registers at the ports hang on the same trees as every other register of
the top and arrive with them, within the 2% of the period that sign-off
allows. The chip's registers that face these ports must be clocked at the
same insertion, or the budgets below move by the difference (review row
DR-20). An input budget is the latest time,
after that arrival, at which the signal may arrive at the pin, and an output
budget is the time after that arrival that the outside logic needs. The
table below gives the budgets. Every minimum delay is 0.

============================  ============  ============  ===========
Pins                          Mode          Input, max    Output, max
============================  ============  ============  ===========
in_valid, in_ctrl, in_data    func, mbist   3.10 ns
in_ready                      func, mbist                 3.10 ns
out_ready                     func, mbist   3.90 ns
out_valid, out_ctrl, out_*    func, mbist                 3.90 ns
tms, tdi, tdo                 all           22.5 ns       22.5 ns
scan_in, scan_out [14:0]      func, mbist   3.52 ns       3.52 ns
scan_in, scan_out [15]        all           22.5 ns       22.5 ns
data and scan pins            shift         22.5 ns       22.5 ns
============================  ============  ============  ===========

Inputs are timed with the drive of ``sg13g2_buf_4`` and outputs with a load
of 20 fF. The hand-off SDC of each mode (func, shift, mbist) holds these
budgets as numbers, with the clock arrival that they count from.

5 Clock pin capacitance
=======================

The chip's clock driver sees the ``clk`` pin of ``lsf_top``, whose load is
the top's root buffer (``sg13g2_buf_8``) and 0.79 mm of wire, and it is
sized on the top's figures below. The ``clk`` pins of the four partitions
lie inside the block. Each is driven by a ``sg13g2_buf_8`` of the top's
tree, whose load and slew the top's sign-off checks.

The partition's timing view gives its own ``clk`` pin 0.542 pF at the slow
corner in release 1.1, against 0.306 pF in release 1.0. The 0.441 pF noted
between them came from a trial of the new tree (run clock-4), which was
never released. The figure is the partition's clock port net as routed: the
inputs of the tree's root buffer and of the three bank clock buffers
(``sg13g2_buf_16``), one antenna diode, and the wire. The bank buffers stand
at the banks on the west side, so that the banks are clocked early, and the
floorplan leaves the ``clk`` pin free along the spine edge. The netlist of
release 1.1 moved the pin from 230.9 to 1556.6 um from the partition's west
edge, and with the rebuilt clock tree the port net grew from 2.10 to 4.24
mm. The buffer pins and the wire add up to the view's figure within 0.1 fF
in both releases. Release 1.2 keeps the partition of release 1.1, so its
figures stand.

In release 1.3 the pin drives one clock input buffer (``sg13g2_buf_16``),
14 um from the pin, and its antenna diode, and nothing else. The buffer
drives the tree's root and the bank branch (implementation notes, section
5). The view gives the pin 0.023 pF at the slow corner, of which 0.017 pF
is the buffer and diode pins and 0.006 pF the wire. The chip's clock driver
still sees only ``lsf_top``'s ``clk`` pin, which in release 1.3 stands at
the spine's middle height on the west edge and drives the first
``sg13g2_buf_8`` of the clock feed, 5 um from the pin, so that the top's
hand-off view gives it 0.015 pF. The release 1.3 column comes from the
hand-off views and the final extraction of run release-5. Release 2.0 keeps
that structure, and its column comes from the hand-off views, the
partition's views and the final extraction of run release-6. The table
below gives the figures in pF, each with the file that it comes from.

==========================  ===========  ===========  ===========  ===========  ===============================================
Figure                      Release 1.0  Release 1.1  Release 1.3  Release 2.0  Source (1.3: run release-5, 2.0: run release-6)
==========================  ===========  ===========  ===========  ===========  ===============================================
``lsf_top`` clk, slow       not built    0.081        0.015        0.015        ``lsf_top_slow.lib``, hand-off of runs handoff-2 and release-6
``lsf_top`` clk, typical    not built    0.074        0.015        0.015        ``lsf_top_typ.lib``, hand-off of runs handoff-2 and release-6
``lsf_top`` clk, fast       not built    0.067        0.015        0.015        ``lsf_top_fast.lib``, hand-off of runs handoff-2 and release-6
Partition clk, slow         0.306        0.542        0.023        0.021        ``lsf_part_slow.lib`` of runs clk-cap-1, release-3 and release-6
Partition clk, typical      0.285        0.496        0.024        0.022        ``lsf_part_typ.lib`` of runs clk-cap-1, release-3 and release-6
Partition clk, fast         0.264        0.450        0.024        0.023        ``lsf_part_fast.lib`` of runs clk-cap-1, release-3 and release-6
Buffer and diode pins       0.066        0.066        0.017        0.017        platform cell Liberty, slow corner, pin ``A``
Port net wire, slow         0.240        0.476        0.006        0.004        ``6_final.slow.spef``, net ``clk``
==========================  ===========  ===========  ===========  ===========  ===============================================

6 Resets
========

``rst_n`` resets the ``clk`` domain and ``trst_n`` the test access port.
Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain, and the two may be asserted and released in
any order. The table below gives their minimum lengths and what each does
alone.

=======  =================  ==========================================================
Reset    Minimum length     Effect alone
=======  =================  ==========================================================
rst_n    4 ``clk`` cycles   Loses every value in flight, clears every register to its
                            reset value, aborts a BIST run and clears the BIST
                            request. ``in_ready`` stays low for at least 8 ``clk``
                            cycles after release, and ``out_valid`` is low from
                            assertion until after release.
trst_n   2 ``tck`` cycles   Returns the test access port to Test-Logic-Reset with
                            IDCODE selected. It neither starts nor stops a BIST run
                            and leaves the data path untouched.
=======  =================  ==========================================================

An MBIST_START update whose Update-DR state is entered at the first rising
``tck`` edge after ``rst_n`` rises is ignored, one at the second may be
ignored, and one entered later is taken.

7 Test
======

7.1 Scan
--------

The block has 16 scan chains, one ``scan_in`` and one ``scan_out`` each. In
scan test ``test_mode`` is held high, which bypasses the reset
synchronizers, and ``scan_en`` high shifts the chains, with ``clk`` at
50 ns. Both resets are held released while the chains shift. In functional
operation ``test_mode`` and ``scan_en`` must be tied low. The table below
gives the chains of release 2.0, as the scan shift check reports them in run
release-6.

=========  ======  ======================  ==============  ============
Chains     Clock   Flops a chain           Shift cycles    Domain
=========  ======  ======================  ==============  ============
0 to 11    clk     2,133 to 2,134          same            partitions
12 to 14   clk     1,494                   same            top
15         tck     182                     181             test port
=========  ======  ======================  ==============  ============

Partition q holds chains 3q to 3q+2. Chain 15 ends with six flops on the
falling edge of ``tck``, so it shifts one cycle short of its length.

7.2 Test access port
--------------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register
and IDCODE 0x14C53001. Bits [11:1] (manufacturer identity) are 0, which is
no JEP106 code. The table below gives the instructions. An unlisted code
selects BYPASS.

======  ============  ====  =====================================================
Code    Instruction   DR    Description
======  ============  ====  =====================================================
0x1     IDCODE        32    Selected after Test-Logic-Reset
0x8     MBIST_START   1     Update-DR with a 1 requests one memory BIST run
0x9     MBIST_STATUS  18    ``{fail[15:0], running, done}``, done in bit 0
0xA     MBIST_SIG     160   Five 32-bit signatures, partition q in [32q+31:32q],
                            log tables in [159:128]
0xF     BYPASS        1     Bypass register
======  ============  ====  =====================================================

7.3 Memory BIST
---------------

Memory BIST runs March C- on all 16 SRAMs with ``clk`` at 144 MHz, in the
functional clock mode. The procedure is:

1. Reset the test access port (``trst_n`` or five ``tms`` high cycles) and
   keep ``rst_n`` released.
2. Shift MBIST_START into the instruction register and a 1 through its data
   register. The block drains its pipeline, holds ``in_ready`` low and tests
   bank q of every partition together with the four log tables, one bank a
   partition at a time, so at most eight SRAMs run at once.
3. Poll MBIST_STATUS until ``done`` (bit 0) is 1. A run takes about
   15,400 ``clk`` cycles (107 us).
4. Read MBIST_STATUS for the fail flags (0 when every SRAM passes) and
   MBIST_SIG for the signatures.

The expected signatures of a passing run are 0x3F6FF118 for each partition
and 0x91DE3D48 for the log tables. BIST leaves every log table entry at 0,
so the tables must be written again before data is processed.

8 Release 1.2
=============

Release 1.2 changes only the top, by an ECO that adds SAT_COUNT (interface,
section 4). Its ports, pins, pin order, outline and the placement of every
cell of release 1.1 are unchanged, as sign-off's frozen check holds, so the
floorplan, pins and supply of sections 1 to 3 stand. The partition and its
views are those of release 1.1. ``make handoff RELEASE=1.2`` writes the
views of release 1.2 under ``build/handoff-1.2``. The table below gives the
figures of release 1.2 that differ from release 1.1, from run release-4.

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.2
==================================  ==================  ==================
Power at the workload, in all       105.66 mW           105.80 mW
Top setup slack, slow               +0.355 ns           +0.145 ns
Spine to partition paths, setup     +0.566 ns           +0.579 ns
Partition to spine paths, setup     +0.973 ns           +0.260 ns
Tap currents at the workload        11.65 to 23.20 mA   11.66 to 23.23 mA
Drop at 1.25 times, summed          0.347 / 0.334%      0.349 / 0.334%
Scan chain 13                       1,341 flops         1,362 flops
==================================  ==================  ==================

Paths from the partitions' ``flt_idle`` outputs into the drain of
lsf_link_rx now pass through the ECO's copy of the drain logic, and set the
top's worst setup slack.

9 Estimates and open items
==========================

Some figures rest on an abstract or a timing model and are therefore
estimates:

* The top's timing at sign-off uses the partition's timing models, written
  from the routed partition with its extracted parasitics. Flat timing of
  the top with the four partition netlists passes in every mode, with
  +0.215 ns of setup at the slow corner (inside the partitions) and
  +0.069 ns of hold at the fast corner, and paths from the partitions into
  the spine keep +0.973 ns of setup in release 1.1 and +0.260 ns in release
  1.2.
* The top's drop and current density treat each partition as its abstract's
  supply pins with the partition's own current. The combined drop adds the
  worst drops of the two levels, which is pessimistic.
* The log tables and banks are timed with the kit's slow, typical and fast
  views, and their power with the kit's typical figures.

Open items are listed in the README.
