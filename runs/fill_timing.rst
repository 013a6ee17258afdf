============================================
Run fill-timing-1: slack with the metal fill
============================================

Sign-off extracts each level from its DEF, which holds no fill, so the
capacitance that the metal fill adds to signal wires is in no sign-off
slack. Run fill-timing-1 times both levels of the release-1 build with
their fill. It ran ``make fill-timing`` at commit fdcef91 with 3 jobs of
one thread each, on a copy of the release-1 build whose layout files were
marked old (``make -o``), so that nothing upstream of the check was made
again. The partition misses setup with fill at the slow corner and the
top passes.

1 Method
========

The fill shapes are read from the level's own top cell in ``6_final.gds``
(filler datatype, Metal1 to TopMetal2). Each one becomes a rectangle of a
special net ``FILL_GROUND`` of type ground, added in the extraction
session to the database read from ``6_final.def``. That database is then
extracted exactly as the flow extracts a routed stage, with the kit's rules
and the capacitance scaled by 1.12 at slow and 0.88 at fast. A second
session extracts the same DEF without the fill, so the fill is the only
difference between the two sets of parasitics. The unfilled parasitics
equal the flow's ``6_final.slow.spef`` and ``6_final.fast.spef`` line for
line at both levels.

Each mode (func, shift, mbist) is timed at each corner on each set of
parasitics, one session a corner, with the libraries that sign-off reads,
the mode's constraints, propagated clocks, on-chip variation and the
recovery, removal and gating checks. At the top the partitions are their
Liberty views, so the partitions' own fill counts only in the partition's
run. The unfilled sessions reproduce sign-off's release-1 slack to the
third decimal in every mode and corner (for example +0.067 ns setup at the
partition and +0.484 ns at the top, slow corner, functional mode).

The target fails when any slack with fill is negative, when a record is
missing or cannot be read, when the extracted database holds no fill
shape or fewer than the GDS, and when the ground capacitance does not
rise with the fill.

2 Fill in the extraction
========================

The table below shows that the fill reached the extractor. Capacitance is
the nominal total over the signal nets in pF.

===========================  ===========  ===========
Figure                       lsf_part     lsf_top
===========================  ===========  ===========
Fill shapes, GDS and layout  550,289      1,052,540
Wires extracted, unfilled    354,019      201,957
Wires extracted, filled      904,308      1,254,497
Ground, unfilled             257.7        225.0
Ground, filled               298.5        272.4
Coupling, unfilled           150.7        110.4
Coupling, filled             149.4        108.6
===========================  ===========  ===========

The extractor reads exactly one wire more for each fill shape. Ground
capacitance rises by 15.8% at the partition and 21.1% at the top,
while coupling between signal nets falls a little, because fill between
two wires takes part of their coupling to ground. The nets on the
partition's worst path gain as follows (nominal ground capacitance in fF).

===========  ==========  ========  ========================================
Net          Unfilled    Filled    Driver
===========  ==========  ========  ========================================
``net3806``  85.16       91.94     ``load_slew3806`` (sg13g2_buf_1)
``net5364``  35.32       44.70     ``rebuffer5364`` (sg13g2_inv_1)
``net5405``  82.63       105.52    ``remap6115`` (sg13g2_and4_2)
===========  ==========  ========  ========================================

The largest single gain is on ``net8694`` at the partition (240.5 to
342.2 fF) and on ``u_tap.instruction[3]`` at the top (98.5 to 199.4 fF).

3 Results
=========

The tables below give the worst slack in ns without fill, with fill and
the change, as the target reports them
(``build/fill_timing/LEVEL.txt``).

Partition (``lsf_part``):

======  ======  ========  ========  ========  ========  ========  ========
Mode    Corner  Setup     Filled    Change    Hold      Filled    Change
======  ======  ========  ========  ========  ========  ========  ========
func    slow    +0.067    -0.260    -0.327    +0.305    +0.282    -0.023
func    fast    +2.019    +1.958    -0.061    +0.103    +0.100    -0.003
shift   slow    +23.012   +22.835   -0.177    +0.305    +0.282    -0.023
shift   fast    +24.038   +23.980   -0.058    +0.103    +0.100    -0.003
mbist   slow    +0.067    -0.260    -0.327    +0.305    +0.282    -0.023
mbist   fast    +2.019    +1.958    -0.061    +0.103    +0.100    -0.003
======  ======  ========  ========  ========  ========  ========  ========

Top (``lsf_top``):

======  ======  ========  ========  ========  ========  ========  ========
Mode    Corner  Setup     Filled    Change    Hold      Filled    Change
======  ======  ========  ========  ========  ========  ========  ========
func    slow    +0.484    +0.141    -0.343    +0.283    +0.259    -0.024
func    fast    +1.935    +1.917    -0.018    +0.095    +0.090    -0.005
shift   slow    +1.546    +1.517    -0.029    +0.283    +0.259    -0.024
shift   fast    +1.935    +1.917    -0.018    +0.095    +0.090    -0.005
mbist   slow    +0.484    +0.141    -0.343    +0.283    +0.259    -0.024
mbist   fast    +1.935    +1.917    -0.018    +0.095    +0.090    -0.005
======  ======  ========  ========  ========  ========  ========  ========

.. code-block:: text

   FAIL: func slow: setup slack with fill -0.260 ns
   FAIL: mbist slow: setup slack with fill -0.260 ns
   fill timing lsf_part: FAIL
   fill timing lsf_top: PASS

Hold moves by at most 24 ps and is at least +0.090 ns at both levels.

4 Worst paths with fill
=======================

At the partition's slow corner 19 endpoints fail in the functional and
BIST modes, with a total negative slack of -1.888 ns. The ten worst are
write data of banks 0 and 1 (``A_DIN``) and the window's ``gather_keys``
registers:

.. code-block:: text

   u_view_buffer.g_bank[0].u_sram.u_macro/A_DIN[49]    9.081    9.341   -0.260 (VIOLATED)
   u_view_buffer.g_bank[0].u_sram.u_macro/A_DIN[45]    9.043    9.288   -0.245 (VIOLATED)
   u_window.gather_keys[22]$_DFF_P_/D                  9.329    9.555   -0.226 (VIOLATED)
   u_window.gather_keys[161]$_DFF_P_/D                 9.425    9.605   -0.180 (VIOLATED)
   u_view_buffer.g_bank[1].u_sram.u_macro/A_DIN[50]    9.050    9.214   -0.165 (VIOLATED)

The worst path runs from ``u_view_buffer.access_addr[2]`` to ``A_DIN[49]``
of bank 0. Its last stages are single-drive cells on long wires, and they
carry most of the delay:

.. code-block:: text

   0.196    1.239    0.952    7.771 ^ load_slew3806/X (sg13g2_buf_1)
   0.117    0.833    1.309    9.080 v rebuffer5364/Y (sg13g2_inv_1)
   0.073    0.198    0.248    9.329 ^ rebuffer5365/Y (sg13g2_inv_8)

Fill costs the partition 0.327 ns of setup slack, against a sign-off slack
of +0.067 ns and the flow's repair margin of 0.05 ns on extracted wires.
Two fixes are open and are not part of this run: a larger space between
fill and signal wires on the layers that these nets use, or repair to a
margin that covers the fill.

At the top the worst path with fill is the output ``out_data[36]`` at
+0.141 ns, which reads +0.542 ns without fill. It runs from
``u_link_tx.out_data[36]`` through two ``sg13g2_buf_1`` on long wires
(129, 117 and 198 fF at slow) to the east edge.

5 Spoiled inputs
================

``make fill-timing-spoiled`` (commit baf410e, same run) runs the
comparison on three spoiled copies of
the top's inputs, none of which is ever used as the real input. Every
fill shape is grown by 0.2 um on each side in the first copy, so that it
comes within 0.23 um of the signal wires, and by 0.5 um in the second, so
that it overlaps them. Both are timed again in the functional mode at the
slow corner beside the real records. The third reads the fill from the
stream before fill (``6_stream.gds``). Each must fail for its own reason.
The table below gives what the target reported.

==========  ==============  =================  ============================
Copy        Ground (pF)     Setup, func slow   Verdict
==========  ==============  =================  ============================
real        272.4           +0.141             pass
close       297.6           -0.102             failed as it must
overlap     262.6           +0.185             passed, which it must not
empty       none            none               failed as it must
==========  ==============  =================  ============================

.. code-block:: text

   spoiled close: failed as it must
   FAIL: func slow: setup slack with fill -0.102 ns
   spoiled overlap: PASSED, which it must not
   spoiled empty: failed as it must
   FAIL: no fill shape was read
   fill-timing-spoiled: FAIL, a spoiled input was not caught as it must be

The overlap copy is a listed miss and stays in the target, so the target
fails. Where a fill shape overlaps a wire, the extractor finds no space
between them and counts less capacitance than for fill beside the wire
(262.6 pF against 272.4 pF, and 158,706 coupling capacitors against
187,556), so the slack rises. This check therefore cannot tell fill that
overlaps a signal wire from fill that keeps its space, and it gives no
evidence on that fault.

6 Not modeled and not checked
=============================

Fill is floating in silicon. Grounding it bounds its capacitance from
above, so the filled figures are pessimistic, and the slack with floating
fill lies between the two columns. No floating-fill extraction was run.
Active and GatPoly fill carry no wires and are not extracted. The SRAMs
are read by their LEF views with and without fill alike. At the top the
partitions' fill is not seen, since the partitions are timed by their
views, and the top's own fill over them (TopMetal2) is. The typical
corner, crosstalk and the hand-off views with fill were not run. Sign-off
itself was not run on the filled parasitics, because it extracts afresh
from the DEF. Fill that overlaps a signal wire is not caught (section 5).
The partition's failing paths were not timed with floating fill, so
whether they fail in silicon is open.

7 Repair with the fill (run fill-timing-2)
==========================================

The partition's repair on extracted wires now reads the routed stage
extracted with its metal fill as a grounded net (Makefile, section "repair
with fill"). The routed stage is streamed and filled as the final layout
is, and its fill shapes are drawn into the extraction by the same scripts as
this check. The repair then keeps its 0.05 ns setup margin on slack that
already holds the fill. Run fill-timing-2 built the partition on commit
06c4807 (the gated RTL with the release 1.0 tree settings) and ran
``make fill-timing-lsf_part`` on it. The table below gives its slack (ns).

=====  ======  ========  =========  =======  =========  =======
Mode   Corner  Setup     With fill  Hold     With fill  Verdict
=====  ======  ========  =========  =======  =========  =======
func   slow    +0.237    +0.052     +0.303   +0.335     pass
func   fast    +2.055    +2.030     +0.090   +0.102     pass
shift  slow    +22.862   +22.688    +0.303   +0.335     pass
shift  fast    +24.039   +24.020    +0.090   +0.102     pass
mbist  slow    +0.237    +0.052     +0.303   +0.335     pass
mbist  fast    +2.055    +2.030     +0.090   +0.102     pass
=====  ======  ========  =========  =======  =========  =======

::

   Fill shapes: 537284 from the GDS, 537284 in the extracted database.
   Nominal capacitance in pF: ground 259.2 to 298.8, coupling 148.6 to 147.4.
   fill timing lsf_part: PASS

The fill still takes 0.185 ns from the slowest path, but the repair has
already paid for it, so the slack without fill rose from +0.059 ns to
+0.237 ns. The fill after the repair differs from the fill that the repair
saw only where cells and wires changed. Both levels are timed with their
fill in run release-2 (``release_2.rst``).

8 Release build (run release-2)
===============================

``make signoff`` of run release-2 ran the check on both levels of release
1.1, whose repair stage reads the routed stage with its fill at both levels.
The table below gives the slowest setup and the fastest hold slack (ns).

========  ======  ========  =========  =======  =========
Level     Mode    Setup     With fill  Hold     With fill
========  ======  ========  =========  =======  =========
lsf_part  func    +0.217    +0.087     +0.094   +0.100
lsf_top   func    +0.210    +0.172     +0.069   +0.101
========  ======  ========  =========  =======  =========

The BIST mode gives the same figures as the functional mode and the shift
mode more slack (``own_checks.txt``). Both levels pass, so the fill row left
``signoff/pending``.

9 Release build (run release-3)
===============================

Run release-3 built the same partition and a top whose repair on extracted
wires no longer pads ends that meet the hold margin (``hold_1.rst``). The
table below gives the check's figures (ns) from that build's ``make
signoff``.

========  ======  ========  =========  =======  =========
Level     Mode    Setup     With fill  Hold     With fill
========  ======  ========  =========  =======  =========
lsf_part  func    +0.217    +0.087     +0.094   +0.100
lsf_top   func    +0.355    +0.189     +0.069   +0.074
========  ======  ========  =========  =======  =========

The top's worst setup path at the slow corner runs from the input
``out_ready`` to the clock gate of an entry of ``u_link_tx``
(``u_link_tx.g_entry[8].u_entry_gate``), with and without fill, and fill
takes 0.166 ns from it. In run release-2 fill took 0.038 ns from the top's
worst slack, which then lay on other paths. Both levels pass.
