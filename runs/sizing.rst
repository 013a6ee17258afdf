=====================================
Sizing run: wide neighborhood width
=====================================

The partition was synthesized at the slow corner for 7.8125 ns with the
widest neighborhood (WIDE_SAMPLES) at 18, 14, 12 and 10 samples, to set it
where a partition comes nearest the estimate of 27,000 cells. Every other
parameter and all RTL were the same in each run.

==============  ======  =========  ====================  =============================
WIDE_SAMPLES    Cells   Registers  Estimated slack (ns)  Largest units
==============  ======  =========  ====================  =============================
18              36,863  7,613      +0.02                 sorter 11,063, window 6,789
14              32,228  6,874      +0.09
12              29,972  6,402      +0.001
10              27,420  6,142      +0.12                 sorter 4,312
==============  ======  =========  ====================  =============================

The sorter network shrinks from 78 compare-exchanges in six stages at 18 to
seven layers in four stages at 10, and the gather loses eight of its
previous-view inputs. The other units hardly change. A width of 10 comes
nearest 27,000, so WIDE_SAMPLES is 10 from commit 6a6abe6 on: the wide
neighborhood holds the current 3x3 window and the previous view's center.
The latency budget falls from 25 to 23 cycles. The test cases were
generated again by the model at the new width.

The made flow synthesized the same RTL to 27,481 cells (6,142 registers) in
the place-1 run, with a layout estimate of +0.17 ns. The variance's threshold
products hold the slowest path before repair (-0.81 ns by ideal clocks and
fan-out wires), which placement repair closed.

Not checked: the width's effect on image quality, which the specification
leaves to the 10 to 18 range the requirements accept.
