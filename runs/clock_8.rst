=================================================
Run clock-8: partition balance attempts not kept
=================================================

Run clock-7 keeps a balance by delay buffers on the routed stage's
extraction without fill. Three other builds of the same clock input and
bank branch came first. Each was taken through the final extraction, and
its spread is measured as in run clock-7 (midpoints, slow corner, final
slow SPEF).

1 Builds
========

The table below gives the builds in the order run.

=========================================  ========  ============  =====================
Balance                                    Spread    Arrivals      Cause of the miss
                                           (ns)      (ns)
=========================================  ========  ============  =====================
Tree sizing on the trial global route,     0.457     2.003 to      see 2.1
then on the filled routed extraction                 2.460
None (clock input and bank branch only)    0.426     1.610 to      see 2.2
                                                     2.036
Delay buffers on the filled extraction     0.324     1.798 to      see 2.3
                                                     2.122
Delay buffers on the extraction without    0.249     1.894 to      kept, run clock-7
fill (run clock-7)                                   2.143
=========================================  ========  ============  =====================

2 Causes
========

2.1 Sizing on the trial route
-----------------------------

Every tree buffer was made one size smaller or larger, from the root down,
until its branch lay in a window below the latest flop. On the fixed trial
route four passes took the late arrivals from 0.341 to 0.211 ns, but the
route of the changed nets that followed put them at 0.322 ns, because the
incremental global route takes nets round the congestion and moves the
arrivals by 0.1 to 0.2 ns. On routed wires a larger buffer also loads its
parent and delays the branches beside it, and leaf buffers were already at
the slew aim, so the sizing passes went back and forth (0.371 to 0.423 and
back to 0.371 ns).

2.2 No balance
--------------

The builder's tree alone gives 0.426 ns. The band under the banks is about
0.2 ns late, with the store rows' gated trees three levels deep over about
700 um. Its clock power was 4.63 mW and its power 19.61 mW.

2.3 Delay buffers on the filled extraction
------------------------------------------

The repair on extracted wires reads the routed stage extracted with its
metal fill, and the balance reached 0.143 ns in late arrivals there (339
buffers). Sign-off and this measure extract without fill. On the routed
stage of clock-7, fill adds 0.04 ns to the clock paths in the band and 0.13
to 0.18 ns to those in the sparse east half, so the balance aimed at the
wrong pattern. Run clock-7 balances on the extraction without fill.
