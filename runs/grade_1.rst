=====================================================
Run grade-1: release 1.3 sources at a 6.944 ns clock
=====================================================

Run grade-1 built both levels from the sources of release 1.3 with only the
clock period changed to 6.944 ns in ``func`` and ``mbist`` (commit 97e522e,
8 threads for the partition, 4 for the top, empty build folder), and read
the paths at the slow corner. The layout scripts are those of release 1.3,
so the flow repairs toward the new period at every stage. The failing path
classes below come from ``scripts/path_classes.tcl``, which groups every
endpoint with negative setup slack at the slow corner by the register
groups (instance paths without indices) at its two ends, and counts the
cells on the worst path of each class.

1 Stages
========

The table gives the flow's own figures at each stage. Placement and the
clock tree stage use estimated wires, global route its own estimate before
and after its repair, and the routed stages OpenROAD's extraction.

==========================  ====================  ====================
Stage (slow corner)         lsf_part              lsf_top
==========================  ====================  ====================
Placement, repaired         +0.153 ns             +0.115 ns
Clock tree                  +0.064 ns             -0.478 ns, TNS -11.1
Global route, estimate      +0.046 ns             -0.254 ns, TNS -3.2
Global route, repaired      +0.191 ns             +0.079 ns
Detailed route, extracted   -0.560 ns, TNS -9.9   -0.087 ns, 9 ends
Final (repair, trim)        +0.214 ns             -0.017 ns, TNS -0.03
Hold at fast, final         +0.061 ns             +0.063 ns
==========================  ====================  ====================

The partition's routed repair works on the routed stage extracted with its
metal fill, and closes every class below at +0.214 ns. The own fill-timing
check then reads +0.215 ns without fill and +0.040 ns with it at the slow
corner (a loss of 0.175 ns), and passes. The top's fill timing was not run
in this build. The top's trimmed
stage leaves three endpoints of the ``out_ready`` class at -0.017 ns.

2 Path classes
==============

The partition's classes, on the detailed route before the routed repair,
without and with metal fill:

===========================  ===========================  ===========  ===========  =====  ===========================
Start                        End                          Slack        With fill    Cells  Cause
===========================  ===========================  ===========  ===========  =====  ===========================
u_column.queue_entry         u_window.gather_keys         -0.560 (53)  -0.722 (86)  17     logic depth of the window select
u_view_buffer.access_addr    bank A_DIN                   -0.266 (2)   -0.586 (9)   17     SRAM timing: write data through the sample select
u_column.queue_entry         u_window.gather_side         -0.056 (1)   -0.254 (1)   19     logic depth
config_addr                  u_config.cfg_rdata                        -0.284 (1)   14     logic depth of the read-back select
u_mbist.element              u_mbist.address                           -0.005 (1)   15     logic depth
===========================  ===========================  ===========  ===========  =====  ===========================

Endpoint counts are in parentheses. The bank read (``A_DOUT`` to the
previous-view ring) stays positive at every stage, at +0.06 ns after the
clock tree with the 1.3 ns bank lead.

The top's classes, after the clock tree on estimated wires, on the detailed
route, and on the detailed route with fill:

===========================  ===========================  ===========  ===========  ===========  =====  ===========================
Start                        End                          Clock tree   Routed       With fill    Cells  Cause
===========================  ===========================  ===========  ===========  ===========  =====  ===========================
port out_ready               u_link_tx entry clock gates  -0.404 (32)  -0.087 (9)   -0.296 (30)  11     port budget: out_ready picks the queue bypass, which enables every entry
port out_ready               u_link_tx.fill                                         -0.073 (5)   14     port budget
u_log.u_table.u_macro        u_log.segment_word                                     -0.121 (5)   2      SRAM timing: table read, wire to the capture flop
u_log.segment_word, _rest    u_log.ln_partial, _fraction  -0.104 (4)                -0.053 (1)   28-33  logic depth: interpolation right after the capture
u_link_rx.beat_data          u_config.table_valid                                   -0.038 (1)   9      wire from the west pins to the configuration
u_link_tx.read_pointer       u_link_tx.out_data                                     -0.031 (1)   22     logic depth: queue read select ahead of the output register
u_part0 to u_part3           port scan_out                -0.202 (4)                             4      port budget, closed by repair
===========================  ===========================  ===========  ===========  ===========  =====  ===========================

3 Reading
=========

Both levels come close to closing with the flow's repair alone, against the
-0.637 and -0.682 ns that subtracting 0.868 ns from release 1.3's slack
predicts, because the repair stages work toward the new period. What they
do not cover:

* The bank write data, from the access address register through the
  sample select to ``A_DIN``, loses 0.32 ns to fill and is the worst path
  with fill but for the window select. Registering every bank input at its
  macro removes the select from the path.
* The table read at the top loses its margin to fill, with the capture
  flop placed where the interpolation logic pulls it.
* ``out_ready`` arrives 3.9 ns into the period and decides, through the
  output register's bypass, which queue entry is written. The entry enables
  and the fill count must not depend on it.
* The window select and the read-back select in the partition are closed
  by the routed repair, with fill included. They are not changed.

Each later change names one of these classes. The top's negative slack
after the clock tree and after the trim stands in ``signoff/pending`` as
``lsf_top_clock_slack`` and ``lsf_top_route_slack`` with these figures
until its classes close.
