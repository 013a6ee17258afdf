===================================================
Run antenna-1: antenna values across the hierarchy
===================================================

The top's nets to the partitions run up to 1.85 mm (``cfg_addr[5]`` to
``u_part0`` and ``u_part2``), and the top's antenna check can judge them only
by what the partition's LEF states about the gates, diodes and metal behind
each pin. From this run on, the LEF that the top and sign-off read is
written in two steps. The slow views session leaves the abstract as
``lsf_part.abstract.lef``, and ``flow/common/antenna_values.tcl`` then
measures every signal pin on the routed partition (``6_final.odb``) and
writes ``lsf_part.lef`` with those values in place of any that the abstract
held. The top was then rebuilt from its floorplan with the new LEF. All runs
used 4 threads. The partition's views were written at commit a328a61 and
the top was rebuilt at commit 0b5a6ae.

1 Values in the partition LEF
=============================

The script finds each pin's net in the database and builds a graph of the
net's wire shapes, via pads and pin shapes. A gate or diode is taken as
joined to the pin on the highest layer of its path from the pin, and a
layer's metal counts where it reaches the pin through that layer and those
below, because that is what the top's wires meet when the layer is etched.
Gate and diffusion areas are the cells' and memories' own LEF values, read
from the database. The table below lists what is written for each pin.

============================  ===========================================
Statement                     Content
============================  ===========================================
``ANTENNAPARTIALMETALAREA``   metal on each layer joined to the pin, the
                              pin shape included
``ANTENNAPARTIALCUTAREA``     cuts whose lower pad is so joined
``ANTENNADIFFAREA``           diode and driver diffusion, by joining layer
``ANTENNAGATEAREA``           gate area of the inputs on the net, by
                              joining layer, under model ``OXIDE1``
``ANTENNAMAXAREACAR``         each gate's cumulative ratio inside the
                              partition up to its joining layer
============================  ===========================================

All 212 signal pins (118 inputs and 94 outputs) were written in 0.45 s.
The following table summarizes the values.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Inputs with a gate area                     106, joined on Metal4 (71) or
                                            Metal5 (35)
Inputs without a gate inside the partition  12 (``cfg_wdata[31:20]``),
                                            diode only
Diffusion at every input                    2.0154 um2 (boundary diode),
                                            joined on Metal4
Diffusion at every output                   0.7086 um2 (port buffer)
Largest input metal                         203.26 um2 (``clk``),
                                            109.99 um2 (``smp_beat[2]``)
Largest output metal                        2.79 um2 (``flt_data[15]``)
Cumulative ratio inside, above 200          52 of 106 inputs, the largest
                                            1138 (``smp_beat[1]``, Metal5)
==========================================  ==============================

The ratios above 200 inside the partition pass there because every input
net carries the partition's boundary diode.

Run route-1's record states that the abstract carried no antenna values.
It did carry them. ``write_abstract_lef`` in this flow already wrote gate,
diffusion, partial metal and cumulative ratios for the pins, and the top of
run route-2 was built and checked with them. A comparison of the two LEFs
pin by pin gave the figures below.

==============================  ========================================
Statement                       Agreement with the abstract
==============================  ========================================
Gate, diffusion, cut areas      all 212 pins equal, layers included
Partial metal                   158 equal, 54 larger by the pin's own
                                shape (0.144 um2), which the abstract
                                leaves out
Cumulative ratio inside         172 within 0.2%, 40 larger by up to 0.53
==============================  ========================================

The abstract's side-area values and cumulative cut ratios are not
written, because the technology LEF has no side-area rule and its cut rules
are partial ratios only.

2 The top's antenna check
=========================

The top was rebuilt from its floorplan through ``6_final`` and streamed to
GDS with the new LEF (``make THREADS=4 lsf_top-final lsf_top-gds``, 100 s
to the final database). The routed DEF came out identical to that of run
route-2, so no repair decision moved. Ratios below are from
``check_antennas -verbose`` on the final DEF, as a ratio against the
required ratio, which includes the diffusion credit. The table below
compares the two builds.

=========================================  =================  =================
Figure                                     route-2            antenna-1
=========================================  =================  =================
Partition LEF                              abstract           measured
Global route, violations before repair     64                 64
Flow's check at 6_1, 6_2, 6_3, 6_final     0, 0, 0, 0         0, 0, 0, 0
Router markers at 6_2, 6_3                 0, 0               0, 0
Sign-off antenna check                     pass, 0 nets       pass, 0 nets
Partition pins judged as gates             870 pin layers     870 pin layers
Worst ratio at a partition pin             3527 of 94,752     3528 of 94,752
Worst ratio on any net                     199.45 of 200      199.45 of 200
Setup, hold after ``6_3_eco``              +0.529, +0.101 ns  +0.529, +0.101 ns
=========================================  =================  =================

Sign-off's figure for route-2 is that of run signoff-3 on the same layout.
The worst partition pin is ``u_part3/cfg_wdata[19]`` on TopMetal1. Its raw
ratio is far above 200 and passes only on the diffusion of the partition's
boundary diode and the top's driver. The worst net overall is the top's own
clock leaf ``clknet_leaf_6_clk`` at a clock gate on Metal5, inside the top.

No violation appeared on the nets to the partitions, so the top's diodes in
``flow/lsf_top/global.tcl`` were left as they are. With a LEF stripped of
every antenna statement the same layout also reads 0 violations, but the
check then warns that 472 partition inputs have no gate area and skips them.

3 The check sees the values
===========================

Three LEFs with one pin spoiled were checked against the final DEF, in the
flow's ``check_antennas`` and in ``signoff run --only antenna`` with a
scratch configuration under ``build/``. None of them is kept. The table
below gives the outcome.

=============================================  =====================  ============================
Spoiled value                                  Flow's check           Sign-off
=============================================  =====================  ============================
None (measured LEF)                            0 nets                 pass
``cfg_addr[5]`` gate 0.0001 um2, no diffusion  1 net (``net1810``,    fail, 2 nets (``net1810``,
                                               Metal5)                ``net1811``, Metal4)
``flt_data[0]`` metal 5,000,000 um2 on Metal4  3 nets                 pass
``cfg_addr[5]`` cumulative ratio 900,000       2 nets                 pass
=============================================  =====================  ============================

Sign-off's report for the second row reads::

    net1810 on Metal4 at u_part1/cfg_addr[5] (ratio 145784.50, at most 200.00)
    net1811 on Metal4 at u_part0/cfg_addr[5] (ratio 398834.50, at most 200.00)

The flow's check honours the layer on which a gate joins and reads the
partial metal and cumulative ratios. Sign-off's check reads the gate and
diffusion areas, takes a gate from the pin's own layer on, and reads no
partial metal or ratio. The top's diodes beside the gates that a partition
drives therefore stay, since sign-off does not see the partition's metal on
those nets. A metal value of 5,000 um2 on ``flt_data[0]`` was not flagged
by either check, because the diode beside each of its loads raises the
required ratio above 40,000.

The script also stops with an error when a signal pin of the database is
missing from the input LEF (tried with ``cfg_addr[5]`` removed). Run on the
top's own routed database and an abstract of it, it wrote all 195 signal
pins with the same agreement as in section 1.

4 The kit's stricter antenna deck
=================================

The stricter copy of the kit's antenna deck, which credits a net only with
a diode of more than 0.16 um2 of its own and not with a driver's diffusion,
was made by ``sed`` from the kit's ``antenna.drc`` into
``build/strict/`` and run once on the top's final GDS with ``nice -n 10``
and 4 threads. It took 2,356 s (39 minutes) and 3.3 GB and reported no
marker in any category.

That result is not evidence of a clean layout. A small probe was run through
both the kit's deck and the strict copy: one ``sg13g2_inv_1`` with a Metal1
wire of 2 by 400 um on its input, a ratio of about 900 against the limit of
200. Neither deck reported it. A debug print inside a scratch copy of the
deck showed the Metal1 ratio of that gate as 0, so in this installation the
deck does not join the gate to the wire on its input and cannot flag a
Metal1 to TopMetal2 ratio. The cause inside the deck was not found. The
top's antenna figures therefore rest on the flow's check and on sign-off's,
both of which were seen to fail in section 3.

5 Not run
=========

A whole sign-off run of either level was not made, and the partition's
layout was not rebuilt, since only its LEF changed. The own checks (flat
timing, power figures and the rest) were not rerun, because the top's
layout is identical to that of run route-2. The kit's deck was not run on a
spoiled GDS of the top, and the reason why it misses the probe was not
traced.
