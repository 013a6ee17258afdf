=================================================
Run hold-1: top hold repair without extra padding
=================================================

Flat timing of run release-2 missed setup at the top's ``out_data`` and
``scan_out`` ports, while the top passed sign-off alone with +0.210 ns.
This run changes only the top's repair on extracted wires. The partition
was built again with the same flow and gave a final DEF and timing views
identical to release-2's, and the top was built again from its synthesis.

1 Cause
=======

The worst flat path leaves ``u_link_tx`` through a port buffer and three
delay cells that hold repair put there.

.. code-block:: text

   0.199    0.522    0.467    5.607 v port_buffer5397/X (sg13g2_buf_2)
   0.002    0.057    0.944    6.551 v hold5794/X (sg13g2_dlygate4sd3_1)
   0.007    0.077    0.655    7.206 v hold5795/X (sg13g2_dlygate4sd3_1)
   0.004    0.064    0.651    7.856 v hold5956/X (sg13g2_dlygate4sd3_1)
                             -0.096   slack (VIOLATED)

The repair on extracted wires (stage ``6_3_eco``) reported a single end under
the hold margin of 0.05 ns (+0.045 ns at a scan input of ``u_link_tx``), yet
it inserted 463 hold cells. 250 of them sit on the ``out_data`` paths, 8 on
``scan_out``, 129 ahead of the scan inputs of ``u_link_tx`` and the rest on
other scan and control paths. Timed in that stage's own session before the
repair, the worst hold slack at the outputs was +0.243 ns at the fast corner,
so none of those outputs needed a delay. The router's hold repair pads ends
that meet the margin as well as those that miss it (``tools/README.rst``,
section 6), and every output path then took about 2.3 ns at the slow corner
(+0.917 ns of hold slack at the fast corner after the repair). Sign-off of
the top alone still passed, because its output budget counts from one of the
top's registers. At flat level the budget counts from a partition register,
whose clock path shares less of the tree with the launching register (0.119
ns of reconvergence credit), and the padded paths missed by up to 0.096 ns.

2 Fix
=====

The top's repair on extracted wires sets ``routed_hold_padding`` to 0, so
that only ends under the hold margin get delay cells
(``flow/lsf_top/eco.tcl``). The partition keeps the padding, so that its
layout and views stay those of release-2. Trial sessions on the routed stage
of release-2 gave the figures below before detailed routing.

=======================================  ===============  ================
Figure of the repair session             With padding     Without padding
=======================================  ===============  ================
Hold cells inserted                      463              0
Cells resized                            20               1
Worst hold slack, fast (ns)              +0.101           +0.074
Worst hold slack at outputs, fast (ns)   +1.033           +0.243
Worst setup slack at outputs, slow (ns)  +0.190           +1.162
=======================================  ===============  ================

3 Results
=========

The table below compares the flow's final figures and the flat timing
check (``make flat-timing``) of release-2 and of this run.

=======================================  ===============  ================
Figure                                   release-2        hold-1
=======================================  ===============  ================
Top cells, final                         19,917           19,454
Top cell area, final (um2)               414,656          409,127
Delay cells in the top                   375              109
Top setup slack, slow (ns), flow         +0.209           +0.355
Top hold slack, fast (ns), flow          +0.069           +0.069
Flat setup, func and mbist, slow (ns)    -0.096           +0.215
Flat total negative slack (ns)           -1.336           0
Flat hold, fast (ns)                     +0.069           +0.069
Partition outputs to spine, setup (ns)   -0.023           +0.973
=======================================  ===============  ================

The worst flat setup paths now lie inside the partitions, from
``u_column.queue_entry[3]`` to ``u_window.gather_keys[184]`` (+0.215 ns in
each of the four), as in the partition's own sign-off. Sign-off's timing
checks of the top (``--only timing``) passed with +0.355 ns of setup and
+0.069 ns of hold. The hold cells that the partition's repair pads in the
same way were not examined.

Run release-3 built the same sources from a clean checkout and gave the
same layout, with SIGNOFF PASS at both levels: the top's setup slack is
+0.355 ns, its hold slack +0.069 ns and its power 105.66 mW in all,
against 105.83 mW in run release-2 (``release_3.rst``).
