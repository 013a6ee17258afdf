=======================================================================
Run handoff-2: hand-off views of releases 1.1 and 1.2, own sign-off run
=======================================================================

Run handoff-2 built the hand-off views with commit e740dbc on a copy of the
release 1.1 build (the layout of run release-3, top setup +0.355 ns) with 4
threads. ``make check-handoff`` now finds the sign-off run that it compares
with, and ``RELEASE=1.2`` builds the views of release 1.2 into
``build/handoff-1.2/``. The ECO's layout is not built yet, so a link
``build/lsf_top_eco`` to the top's own folder stood in for it in this build
alone.

1 Release 1.1 unchanged
=======================

The views of release 1.1 were built once with the scripts of commit 214fc1c
and once with e740dbc, on the same layout. The 15 GDS, LEF, Liberty and
netlist files of both levels are identical byte for byte. The 18 SDC files
differ only in the commit and the date in their header, and the 6 SPEF
files, written by an unchanged script from the same DEF, differ only in
``*DATE`` (as two writings of them in this run show). The load check of
release 1.1 passed in all six mode and corner runs within 0.1 ps.

2 Sign-off run
==============

The check takes the run that ``HANDOFF_SIGNOFF`` names. Otherwise it takes
the level's whole run, then its own slack run, if the run's recorded input
hashes hold the top's final DEF, the partition's LEF and three Liberty
views and the top's three constraint files, and it makes the slack run
again when neither does. The table below gives each case that was run.

=====================================  ==========================================  =====================================
Case                                   Run taken                                   Result
=====================================  ==========================================  =====================================
1.1, no sign-off run in the build      new ``build/so-slack-top``                  PASS, 8 of 8 files, 6 of 6 runs
1.1, whole run present                 ``build/signoff/lsf_top``                   PASS, 8 of 8 files, 6 of 6 runs
1.1, a slack run of run release-2      ``build/so-slack-top-release2``, named      FAIL, the DEF differs
1.2, no sign-off run in the build      new ``build/so-slack-top-eco``              FAIL, the run could not time
1.2, that failed run present           skipped, made again                         FAIL, the run could not time
1.2, the 1.1 slack run of that DEF     ``build/so-slack-top``, named               PASS, 8 of 8 files, 6 of 6 runs
=====================================  ==========================================  =====================================

The run of release-2's top layout failed as it must:

.. code-block:: text

   DIFFERS  build/lsf_top/6_final.def: the run read another version of it
   func   slow     0.3555    0.2101  +0.1454    0.2393    0.2636  -0.0243  FAIL: setup differs by 0.1454, hold differs by -0.0243
   hand-off check: FAIL (1 of 8 files not as sign-off read them, 3 of 6 runs off by more than 0.010 ns or incomplete)

The ECO's configuration has no ``[files]`` table yet, so its slack run
stops at once (``error run: the configuration has no files.odb``), and the
check of release 1.2 fails until the table names the ECO's layout.
``make check-handoff-spoiled`` saw all three spoiled inputs fail, the
third being a copy of the slack run's report with the DEF's hash changed.

3 Release 1.2
=============

``build/handoff-1.2/`` holds the same files as ``build/handoff/``, the
partition's from its release 1.1 layout and views and the top's from
``build/lsf_top_eco/``. Its manifest names release 1.2 and
``lsf_top_eco/6_final.odb``. With the stand-in, every view equalled the one
of release 1.1 but for the dates.

4 Layout stages remade
======================

The first call of ``make handoff check-handoff`` for release 1.1 named the
final database, DEF, GDS, parasitics and the partition's views with ``-o``.
It still synthesized the top again (13,992 cells) and ran its floorplan to
detailed routing and the extraction of the routed stage with fill, as in
run release-3 (section 3). The files named with ``-o`` kept their hashes,
and the stage files that it wrote were given back the build's time. The
cause was not found. A copy of the build's times, with every tool replaced
by a stub, did not repeat it. The later calls named every file of both
levels' build folders with ``-o`` and ran no layout step, though make then
remade every view at each call (5 minutes, no change).

5 Not run or open
=================

* The ECO's layout does not exist, so release 1.2 was checked only with
  the stand-in, and its own sign-off run could not time it.
* ``check-handoff-spoiled`` was not run for release 1.2.
* The whole run of the top here gave SIGNOFF FAIL, with slack passing (69
  of 69). The partition had no whole run of its own in this build, which
  fails levels, LVS and the power record, and DRC found 12,288
  ``metal1_pin_Offgrid`` markers inside ``u_part1``, which were not
  examined.
* The cause of the remade layout stages (section 4) is still open.
