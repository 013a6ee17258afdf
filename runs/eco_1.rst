=====================================================
Run eco-1: saturated-value count as an ECO of the top
=====================================================

Release 1.2 adds ``SAT_COUNT`` to the top's configuration unit as a
functional ECO on the routed top of release 1.1 (specification, section
9; implementation notes, section 13). The RTL change is ``eco/rtl.patch``, which ``make eco-src`` applies to
a copy under ``build/eco/src``. The ECO starts from a copy of the top's 1.1
final database and runs the stages of ``flow/lsf_top_eco/`` through
``make lsf_top_eco-gds``. The partition and its views are those of release
1.1. The whole ECO, from the edit list to the filled GDS, takes about three
minutes with 8 threads.

The build folder that this run started from held the top of run release-2
(19,917 cells, setup +0.209 ns), although its sources were those of release
1.1. The top's stages from the repair on extracted wires on were made
again from the committed scripts, and gave the figures of run release-3
(19,454 cells, 409,127 um2, setup +0.355 ns, hold +0.069 ns), which is the
start of this run.

1 Netlist patch
===============

The patched RTL is synthesized with the top's own script into
``build/lsf_top_eco/synth.v``. ``scripts/eco_patch.py`` then compares it
with the released synthesis at every input of every register, clock gate
and block and at every output port (14,022 points). Both netlists are
simulated from the same random values at their registers and ports. At 14
points the values differ. The 2,668 points whose cones differ in structure
but not in the simulated values go to ABC as one miter, which proves all
but 30 of them equal, and the first version of the script, which asked an
SMT solver about each point, found those 30 to differ as well. Besides the
21 new flops and the new clock gate, the 44 registers of the table below
change.

=============  =========  ====================================================
Unit           Registers  Names
=============  =========  ====================================================
``u_config``   22         ``ctrl_data[13:0]`` (read multiplexer),
                          ``cfg_valid``, ``cfg_write``, ``command_done``,
                          ``ctrl_valid``, ``read_table``, ``read_wait[1:0]``,
                          ``state[1]`` (``top_hit``)
``u_link_rx``  22         ``beat_count[11:0]``, ``state[1:0]``, ``drained``,
                          ``command_valid``, ``abort_pulse``,
                          ``buffer_valid``, ``in_view``, ``use_prev``,
                          ``view_clean``, ``view_start`` (``lanes_busy``)
=============  =========  ====================================================

Each net of those cones is tied to a net of the start database that ABC
proves equal (118 nets), and the gate that drives it is copied otherwise
(310 gates). The first edit list took the released synthesis' nets by
name, and equivalence failed at ``out_data[2]``: repair had turned an
inverter pair round, so that ``_01082_`` carried ``u_config.reference[2]``
in the layout and its complement in the synthesis. The script now proves
each net of the layout itself equal, and the final netlist is proved equal
to the patched RTL (``make lsf_top_eco-equiv``).

2 Stages
========

Every stage saves its database under ``build/lsf_top_eco``. Stages that
place cells lock every start cell, and give each its own status back
afterwards. The table below gives what each stage did. Cell counts leave
out fill, and count the cells added since the start.

============  ================================================  ===========
Stage         Work                                              Cells added
============  ================================================  ===========
7_1_patch     332 cells and nets created, 44 register inputs    332
              rewired, 189 released gates and repeaters left
              without loads removed
7_2_unfill    new cells set at the mean of their pins, 3,621    332
              fill cells taken out within 10 um of them
7_3_place     new cells legalized                               332
7_4_buffer    repair of slew, load and setup on the new nets    513
              (182 repeaters, 730 fill cells taken out)
7_5_clock     4 leaf buffers, count gate on an ungated net      517
7_6_scan      21 flops stitched into chain 13                   517
7_7_route     959 nets routed; the router added 2 diodes and    521
              2 decap cells at them
7_8_repair    repair on extracted wires: no miss, no cell       521
7_9_antenna   23 boundary diodes, no antenna violation          544
6_final       fill placed again, checks                         544
============  ================================================  ===========

Sign-off's ``frozen`` check counts 517 cells added (diodes and decap cells
aside), 189 removed, none resized or moved, and 1,443 nets rerouted. The
top has 19,807 cells after the ECO (19,454 before) and 413,732 um2 of cell
area (409,127).

3 Clocks and scan
=================

The new flops are clocked as the table below gives. The free-running flags
and sum hang on new leaf buffers, each fed by a branch of ``clk`` that no
gate lies ahead of, that drives only buffers and has free fanout, one level
above most of the top's leaves (depth 19). The count's own gate takes its
clock from ``clknet_leaf_18_clk``, which clocks the configuration unit's
other gates, and drives two leaf buffers. No net of the trees drives more
than 8 pins.

======================  =======  =====  ===========================  ===========
Leaf                    Group    Sinks  Input                        Input loads
======================  =======  =====  ===========================  ===========
``eco_clknet_leaf_1``   free     4      ``clknet_17_6__f_clk``       5
``eco_clknet_leaf_2``   free     3      ``clknet_17_6__f_clk``       5
``eco_clknet_leaf_3``   gated    8      count gate output            2
``eco_clknet_leaf_4``   gated    6      count gate output            2
``u_sat_gate``          gate     1      ``clknet_leaf_18_clk``       8
======================  =======  =====  ===========================  ===========

A first version gave the count gate a leaf of its own, like the flags. Its
flops then arrived 0.33 ns after the top's latest flop, and the clock-tree
check read a spread of 0.641 ns among the top's flops at the slow corner.
With the gate beside its unit's gates the spread is 0.296 ns (0.303 ns in
release 1.1), and the count's flops arrive with the other gated registers.

Each new flop goes into the chain of the nearest chain flop, just ahead of
it, so that no chain gains an end. All 21 went into chain 13, which now
holds 1,362 flops (chains 12 and 14 keep 1,341 and 1,342). Their scan
enables go to the nearest net of the ``scan_en`` tree with free fanout.
``make scan-shift-eco`` shifts all 16 chains of the ECO's netlist with the
partition's, with the gates' own enables and with them tied low, and
passes.

4 Results
=========

The table below compares the slack of release 1.1 (run release-3) with the
ECO's, from sign-off's timing figures, in ns.

======  ========  ==========  ==========  ==========  ==========
Mode    Corner    Setup, 1.1  Setup, ECO  Hold, 1.1   Hold, ECO
======  ========  ==========  ==========  ==========  ==========
func    slow      +0.355      +0.145      +0.239      +0.242
func    typical   +1.617      +1.617      +0.143      +0.144
func    fast      +1.813      +1.815      +0.069      +0.069
shift   slow      +1.226      +1.236      +0.239      +0.242
shift   typical   +1.617      +1.620      +0.143      +0.144
shift   fast      +1.813      +1.815      +0.069      +0.069
mbist   slow      +0.355      +0.145      +0.239      +0.242
mbist   typical   +1.617      +1.617      +0.143      +0.144
mbist   fast      +1.813      +1.815      +0.069      +0.069
======  ========  ==========  ==========  ==========  ==========

The worst setup path now runs from a partition's idle output through the
copied drain logic to ``u_link_rx.buffer_valid``:

.. code-block:: text

   7.2851 ^ u_part1/flt_idle (lsf_part)
   8.6490 v _18147_/Y (sg13g2_nand2_1)
   9.2354 v eco_10476_/Y (sg13g2_nand4_1)
  10.3299 v eco_10502_/Y (sg13g2_nand2b_2)
  11.3807 v u_link_rx.buffer_valid$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
            0.1447   slack (MET)

The table below gives the other figures.

=============================  ==============  ==============
Figure                         Release 1.1     ECO
=============================  ==============  ==============
Cells, without fill            19,454          19,807
Cell area                      409,127 um2     413,732 um2
Power at the workload, in all  105.66 mW       105.80 mW
Wire length                    2,335,670 um    2,414,817 um
Flat setup, slow               +0.215 ns       +0.215 ns
Flat hold, fast                +0.069 ns       +0.069 ns
Spread of the top's flops      0.303 ns        0.296 ns
=============================  ==============  ==============

``signoff run signoff/lsf_top_eco.toml`` passes every check, DRC included
(``runs/signoff_lsf_top_eco.txt``).

5 Problems met
==============

The first version of the edit list took 35 minutes, because an SMT solver
proved the 2,668 doubtful cones one by one, and a few dozen of them took
seconds each. ABC's sweep of one miter takes under a second, and a cone
that it leaves open is taken as changed, which can only copy more gates.

Design repair in the buffer stage buffered the count gate's output as a
long net before the clock stage saw it. The patch now marks the gate's
output as a clock net, and the repairs leave clock nets alone.

Timing repair moved 390 start cells that were only under dont_touch, and
the ``frozen`` check failed on them. The start cells are now locked around
every repair as well as around legalization, and none moves.

Sign-off's netlist reader refused a new clock leaf whose instance and net
had one name. The leaves are now ``eco_clkbuf_leaf_N`` on
``eco_clknet_leaf_N``.

The legalizer on a routed layout keeps new cells off the start's wires, so
the count's 14 flops spread over about 150 um whatever the margin of fill
taken out around them. Wider margins were tried and changed nothing, and
the stage keeps 10 um.

The ``frozen`` check does not count fill, tap or antenna cells as changes,
and a name in ``except`` that matches no change fails it. The configuration
therefore names the 189 replaced start cells alone, and says why in a
comment.

6 Not run
=========

The timing check with metal fill (``make fill-timing``), the reset check,
memory BIST on the final netlists, the supply figures and the density
figures were not run on the ECO level, since their make targets name the
release 1.1 levels only. The repair on extracted wires reads wires without
fill, where the top's own repair reads them with fill. Flat timing and the
clock-tree check were run by hand on the ECO's database with the released
scripts. The bench, coverage and mutants on the patched RTL belong to the
release 1.2 verification and are only reported here as sign-off ran them.
