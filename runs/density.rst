==============================================
Run density-1: metal and active fill
==============================================

The locked limits now hold the top's GDS to the kit's density rules. Run
density-1 adds fill to the GDS of both levels on the routed databases of run
route-2, whose layout is otherwise unchanged. The fill step sits between
the stream and the final GDS (``6_stream.gds`` to ``6_final.gds``), so the
files that sign-off reads keep their names, and the top's stream merges the
partition's filled GDS. Figures come from ``scripts/density.py``, which
measures the global density of each counted layer over the die and the
lowest and highest share in windows of 800 um at a step of 400 um, with one
more row and column of windows flush with the far edges. The GDS was made
by ``make THREADS=4 lsf_top-gds``, and each table by ``python3
scripts/density.py GDS``.

1 Fill
======

Fill shapes are drawn in each level's own top cell on the layers' filler
datatype. Each level fills the layers that it owns, as the table below
shows. A macro or block keeps out only the layers that it draws itself.

==========  ==========================================  ==================================
Level       Layers filled                               Kept out
==========  ==========================================  ==================================
lsf_part    Activ (GatPoly inside it), Metal1 to        the banks on Activ to Metal4, with
            Metal5, TopMetal1                           a margin of 5 um
lsf_top     Activ (GatPoly inside it), Metal1 to        the partitions on Activ to
            Metal5, TopMetal1, TopMetal2                TopMetal1, the log tables on Activ
                                                        to Metal4 with a margin of 5 um
==========  ==========================================  ==================================

Activ is placed only outside every cell outline, 1.1 um clear of it, so no
device layer lies over a cell. Each Activ square carries a smaller GatPoly
square that stays clear of its edges. The metals keep 0.43 um to drawn
shapes of the same layer and to each other, the top metals 3.2 um. The
table below gives the patterns. A second pattern takes what the first
leaves, and each pattern is aligned twice, the second time to what the
first alignment left.

==========  =================  =================  ========
Layer       First pattern      Second pattern     Space
==========  =================  =================  ========
Activ       4.5 x 4.5 at 5.0   2.0 x 2.0 at 2.5   1.10
Metal1      4.0 x 2.4          1.0 x 1.0          0.43
Metal2, 4   1.0 x 4.0          1.0 x 1.0          0.43
Metal3, 5   4.0 x 1.0          1.0 x 1.0          0.43
TopMetal    7.0 x 7.0 at 10.2  5.0 x 5.0 at 8.2   3.20
==========  =================  =================  ========

Sizes are in um, and the metal patterns step at their size plus 0.43 um.
The Metal1 strips are 2.4 um high, so that one fits between the rails of
a row of filler cells. Every shape is snapped to the 5 nm grid, and the
few pairs that come closer than the gap where two free polygons meet at a
corner are dropped (54 on Metal2 and 108 on Metal3 at the partition).

2 Cause and fix
===============

The first fill kept the SRAMs' placement halos (40 um at the banks, 20 um
at the log tables) free on every layer, aligned each pattern once, and kept
0.45 um to drawn metal. The top then stayed under three limits:

.. code-block:: text

   Activ        34.95%   35-55%      30.19%      39.08%   25-65%  FAIL: global 34.95% under 35%
   Metal2       31.81%   35-60%      24.51%      36.35%   25-75%  FAIL: global 31.81% under 35%; window at (800, 1600) 24.51% under 25%
   Metal3       33.93%   35-60%      27.41%      38.00%   25-75%  FAIL: global 33.93% under 35%

Outside the cells, a partition has 0.16 mm2 of free area, of which all but
0.02 mm2 lies in the bank halos, and those halos carry little metal besides
the banks' pin wires. The routed rows leave Metal2 few gaps wide enough for
a 1 um strip, and one alignment of the pattern per free polygon missed many
of them. Fill therefore enters the halos up to 5 um from each macro, a
second alignment takes the channels that the first missed, and the space
to drawn metal is 0.43 um. Metal5 and TopMetal1 are filled over the banks,
which draw neither, because a window that lies over a bank stack otherwise
holds only the partition's Metal5 straps (13.85% in the partition's window
at (0, 236) with the stack kept free).

A first sign-off drc run of the top was stopped before its end, when the
metal fill was found off the 5 nm grid (the kit's off-grid rules cover the
filler datatypes). A run of the kit's deck on a 200 um crop of the
partition then showed two Metal3 fill squares 0.36 um apart, corner to
corner. Both faults are mended as section 1 says.

TopMetal2 was at 65.66% before fill, near the maximum of 70%, and its
straps leave no gap wide enough for fill, so only 0.04 mm2 is added there.

3 Before and after
==================

The table below gives the global density of each layer and the lowest
window, before fill and after it. The partition is measured as a die of its
own, which the kit does not judge. Its figures show what each partition
brings to the top.

==========  ==============  ==============  ==============  ==============
Layer       Part, before    Part, after     Top, before     Top, after
==========  ==============  ==============  ==============  ==============
Activ       32.60 / 27.01   38.12 / 37.49   29.56 / 24.31   39.07 / 35.87
GatPoly     19.12 / 16.04   20.77 / 19.22   18.01 / 14.48   20.86 / 19.09
Metal1      29.83 / 28.95   44.64 / 41.92   26.48 / 23.96   47.80 / 43.69
Metal2      17.69 / 10.79   32.47 / 27.65   15.16 / 7.78    35.65 / 27.62
Metal3      22.10 / 14.20   35.20 / 30.83   19.60 / 11.89   37.38 / 30.58
Metal4      20.37 / 10.61   41.54 / 37.65   17.27 / 6.96    43.35 / 37.23
Metal5      10.14 / 4.92    48.40 / 44.19   9.79 / 4.03     48.20 / 33.35
TopMetal1   29.54 / 29.25   51.75 / 51.55   27.96 / 20.10   49.25 / 42.93
TopMetal2   none            none            65.66 / 64.45   66.11 / 65.43
==========  ==============  ==============  ==============  ==============

Figures are in percent, global / lowest window. The highest window after
fill is 57.26% (Metal5 at the top), against the local maximum of 75%. The
partition's own Metal2 stays at 32.47%, and the top reaches 35.65% because
its margins, channel and spine are filled more densely.

The fill step takes 192 s at the partition and 289 s at the top. The
partition's GDS grows from 51 to 87 MB and the top's from 83 to 191 MB.

4 Checks run
============

The density figures above are the project's own measurement. It exits
with 1 on the unfilled GDS of either level, as the lines before fill show,
and on a missing or unreadable file.

The kit's deck, main and extra rules without density, was run by hand on crops of
200 um of the filled partition (at the east edge of the bank stack, with
halo, rows and straps) and of 220 um of the filled top (across the
channel, the partitions' edges and the spine). Every marker lies within
3 um of a crop's edge, where the crop cuts shapes, and none inside.

The top's sign-off drc (``signoff run signoff/lsf_top.toml --only drc
--out build/so-drc-top``) ran on the final GDS. Its density deck finished
in 2,333 s with no marker, and its global figures equal those above to the
last digit:

.. code-block:: text

   Activ      Density % = 39.07%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 35.65%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 66.11%  [Min = 25.00%,  Max = 70.00%]

The main rules of that run had not ended after 45 minutes and were stopped,
so the run gave no verdict. The partition's drc and lvs on its filled GDS
were not run. Both are still needed, the partition's first, since the top's
levels check reads the partition's report.

5 Not checked
=============

Timing was not run again. Sign-off extracts the DEF, which holds no fill,
so the coupling of fill 0.43 um from signal wires is not in any slack
figure (+0.192 ns setup and +0.108 ns hold at the partition, +0.500 ns and
+0.089 ns at the top in run signoff-3). The top's lvs and the kit's extra
rules at the top, which its configuration leaves out, were not run.
