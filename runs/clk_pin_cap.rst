=====================================================
Run clk-cap-1: the partition's clock pin capacitance
=====================================================

The partition's slow timing view gave its ``clk`` pin 0.306 pF in release
1.0, and run clock-4 noted 0.441 pF without a cause. The released view of
release 1.1 gives 0.542 pF. Run clk-cap-1 rebuilt the partition from the
sources of four commits up to its timing views, each in a scratch folder
with 4 threads, and the floorplan alone at ten commits, to find what moved
the figure. The rebuild of commit fd39197 gave a final DEF and slow view
identical to those of release 1.1 byte for byte.

1 Cause
=======

``flow/common/views.tcl`` writes the view with ``write_timing_model`` from
the final database and the parasitics of the view's own corner, so the pin
takes the load of the clock port net. That net carries the input of the
tree's root buffer, the inputs of the three bank clock buffers that
``flow/lsf_part/clock.tcl`` places at the banks' clock pins on the west
side, and one antenna diode. The buffer pins give 0.066 pF at the slow
corner in every build, and the rest is wire. The lines below come from the
slow view, the nominal SPEF and the floorplan DEF of releases 1.0 and 1.1.

.. code-block:: text

   release 1.0   capacitance : 0.3059;         *D_NET *128 0.214212   - clk ... + PLACED ( 230880 360 ) N ;
   release 1.1   capacitance : 0.5424;         *D_NET *128 0.425369   - clk ... + PLACED ( 1556640 360 ) N ;

The partition's floorplan constrains the sample and filtered-value pins
to the ends of the spine edge and leaves ``clk`` to the pin placer. The
placer put it near the banks until the gated RTL of release 1.1 was
synthesized with the platform's cell Liberty. Either change alone left the
pin in the west part of the edge, and the two together moved it 1.3 mm
east. The table below gives the pin's center along the edge at each
floorplan.

=======  ==========================================  ============
Commit   Change                                      ``clk`` (um)
=======  ==========================================  ============
10e56cb  release 1.0                                 230.88
398bf64  release 1.0 record                          230.88
9b3736c  clock gates in the RTL                      201.12
cb9df9c  end of the gating branch                    201.12
ede9900  synthesis reads the platform's Liberty      361.44
aadb751  end of that branch                          361.44
79ad805  both merged                                 1556.64
34f2ffd  with the new trees                          1556.64
def59e8  outline frozen                              1556.64
fd39197  release 1.1                                 1556.64
=======  ==========================================  ============

The rebuilt tree of run clock-4 (commit a2120a1) moved the root buffer and
rerouted the port net, which grew by 0.75 mm with the pin still in the
west. The routed net, mostly on Metal4 and Metal5 under the tree's
non-default rule, is 1.35 to 2.6 times the half perimeter of its pins. The
table below gives the four builds, with wire capacitance from the nominal SPEF
and the view's figure at each corner in pF.

=======================  ==========  ======  ==========  ======  ======  ======
Build                    Pin (um)    Net     Wire, nom.  Slow    Typ.    Fast
=======================  ==========  ======  ==========  ======  ======  ======
10e56cb, release 1.0     230.88      2.10    0.214       0.306   0.285   0.264
a2120a1, new tree        230.88      2.85    0.335       0.441   0.405   0.370
79ad805, new netlist     1556.64     2.65    0.305       0.408   0.375   0.344
fd39197, release 1.1     1556.64     4.24    0.425       0.542   0.496   0.450
=======================  ==========  ======  ==========  ======  ======  ======

Net lengths are in mm, from the final database's wires.

2 Figure the view should give
=============================

The input pins from the platform's cell Liberty (rise capacitance, which
the view writes as its capacitance) and the port net's total from the
SPEF of each corner add up to the view's figure. The table below gives
release 1.1 in pF.

=======  ============  =====================  ======  ======
Corner   Buffers, 4    Diode                  Wire    Sum
=======  ============  =====================  ======  ======
slow     0.0649        0.0011                 0.4764  0.5424
typical  0.0694        0.0010                 0.4254  0.4958
fast     0.0745        0.0010                 0.3743  0.4499
=======  ============  =====================  ======  ======

Each sum equals the view's figure to 0.1 fF, and so do the sums of the
other three builds. The views are therefore true to the layout. Reading
each corner's parasitics (commit 1e7fa36) came before release 1.0 and did
not move the figure between releases. The lumped figure overstates what a
driver sees through the net's 2.6 kohm, which was not computed.

3 Fix
=====

None is applied, because the partition is released and release 1.2 keeps
it. The top of release 1.1 drives each partition pin with a
``sg13g2_buf_8`` and passed sign-off's electrical and clock checks on this
view. The chip's driver sees the top's own ``clk`` pin (0.081 pF at the
slow corner), not the partition's. A later partition should fix ``clk`` on
the spine edge next to the banks, so that the netlist can't move it, or
hang the three bank buffers behind one buffer at the pin. Neither was
tried.

4 Not run
=========

* The top was not rebuilt on any of these partitions.
* The release 1.0 rebuild was not compared with the layout of run
  release-1, which is not kept, but its figure equals the 0.306 pF of that
  run.
* Why the pin placer chose 1556.64 um was not examined.
