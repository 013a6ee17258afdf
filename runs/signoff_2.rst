=====================================================
Runs signoff-2 and signoff-3: both levels signed off
=====================================================

Run signoff-2 was the top's first whole sign-off run, on the layout of run
route-1 (commit b60f153) with the documents and bench list of commit
497a10d. A run of the partition's function checks with all eleven bench
runs went beside it. Run signoff-3 is the whole run of both levels on the
layout of run route-2 (commit ad1a004) with the bench of commit 9115ba3, in
the order that the top's ``levels`` check needs: the partition first, then
the top.

1 Run signoff-2
===============

The partition's function checks all passed once the bench list was
complete, so its three pending rows were removed. The lines below are from
that run's report.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 103 s
   coverage  lines: 100 % (at least 90), 480 of 480 covered
   coverage  branches: 99.497 % (at least 90), 198 of 199 covered
   mutants   all: 86.667 % (at least 85), 26 of 30 caught
   mutants   control: 75 % (at least 70), 15 of 20 caught
   gatesim   22 of 23 items passed (the failing item was the stale pending row)

The top passed 27 checks, timing among them (setup +0.556 ns at the slow
corner, hold +0.094 ns at the fast one, 139.86 mW), and failed four:

.. code-block:: text

   FAIL  ir      drop/VDD: 1.811 % (at most 1), 21.7 mV at clkbuf_leaf_128_clk (2056.78, 1289.47)
   FAIL  ir      drop/VSS: 1.1311 % (at most 1), 13.6 mV at load_slew2157 (2520.18, 1269.77)
   FAIL  drc     rule/topmetal2_pin_Offgrid: 8 of '3.1 topmetal2_pin_Offgrid ...' at (2885.88, 2536.82) ...
   FAIL  levels  lsf_part: build/signoff/lsf_part/report.json says FAIL
   ERROR record  runs/signoff.csv has no row for lsf_top

2 Causes and fixes
==================

Supply drop. Every cell of the top sat at least 18.4 mV below the supply,
against 21.7 mV at the worst one, so most of the drop lay between the taps
and the grid, not in the spine. The north and south sides of the ring met
TopMetal1 only at the die's corners, and VSS through one strap in the
channel. VDD had no strap there, so the tap ``VDD_north_50`` fed nothing,
and the rest of the current ran round the corners and along TopMetal2
straps of 3.4 mm. The power grid script now carries each partition supply
strap across the margin to its own ring side, with a via array under the
ring (324 joins). A TopMetal1 macro grid on the partitions' pins was tried
first, but the grid generator placed almost none of its straps, because the
partition's abstract obstructs all of TopMetal1.

Off-grid tap pins. A tap's center was placed at a fraction of the die width
in database units, so its edges fell up to 4 nm off the 5 nm drawing grid.
The center is now rounded to 10 nm.

Partition timing views. The views were written from the partition's
clock-tree database, before routing added hold buffers at the ``smp_``
inputs. The top's own timing then read into-partition setup 0.55 ns better
than flat timing across the hierarchy. The views now come from the routed
database with its parasitics, and the top's figures agree with flat timing
within 33 ps.

Partition clock pins. The tree balanced each partition pin against the
latest flop of the timing view, which left the partitions' flops 0.177 ns
early on the top's flops at the slow corner. One delay buffer at each pin
brings that to 0.112 ns (section 5 of the implementation notes).

Scan. The chains were rebuilt with the falling-edge flops of ``tck`` at the
end of their chain. The shift simulation passes on all 16 chains of the
final netlists.

3 Before and after
==================

The table below compares the two runs of the top. Drop, DRC and timing are
the sign-off command's figures. The tap current comes from the project's
``power-figures`` check on the same analyses.

==========================  ======================  ======================
Figure                      signoff-2               signoff-3
==========================  ======================  ======================
Checks passed, failed       27, 4                   30, 0
Drop at workload, VDD       1.811% (21.7 mV)        0.322% (3.86 mV)
Drop at workload, VSS       1.131% (13.6 mV)        0.240% (2.88 mV)
Tap VDD_north_50            0.00 mA                 15.46 mA
DRC markers                 8 off-grid pin edges    0
Setup, slow corner          +0.556 ns               +0.500 ns
Hold, fast corner           +0.094 ns               +0.089 ns
Power at the workload       139.86 mW               140.27 mW
==========================  ======================  ======================

4 Run signoff-3
===============

Both levels give SIGNOFF PASS: the partition with 29 checks passed and the
top with 30, each on its own whole run, the top's ``levels`` check reading
the partition's report. The partition's excerpt is in
``signoff_lsf_part.txt`` and the top's in ``signoff_lsf_top.txt``. The
table below gives the main figures.

==========================  ======================  ======================
Figure                      lsf_part                lsf_top
==========================  ======================  ======================
Setup, slow corner          +0.192 ns               +0.500 ns
Hold, fast corner           +0.108 ns               +0.089 ns
Power at the workload       27.53 mW                140.27 mW (four
                                                    partitions included)
Drop at workload, VDD/VSS   0.037% / 0.029%         0.322% / 0.240%
Lines, branches covered     100%, 99.5%             99.2%, 98.9%
Mutants caught, all         27 of 30                27 of 30
Mutants caught, control     17 of 20                19 of 20
DRC rules run, markers      862, 0                  590, 0
==========================  ======================  ======================

The top's run was made with ``--record``, which wrote its figures to
``signoff.csv``, so its ``record`` check was not compared. The top's timing
uses the partition's Liberty views, and flat timing across the hierarchy is
the project's own check (``own_checks.txt``). The deck ran without the
kit's extra rules at the top, as the configuration sets for a die of this
size, and density was not checked at either level.

5 Run signoff-4
===============

``make signoff`` ran on a clean clone of commit dc75961 with an empty home
folder and 6 threads. It rebuilt both levels from synthesis to GDS and gave
SIGNOFF PASS for the partition (28 checks) and the top (30 checks, its
``record`` check now compared with ``signoff.csv``), with the same slack and
power figures as run signoff-3, and every own check passed:

.. code-block:: text

   SIGNOFF PASS lsf_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS lsf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SCAN SHIFT PASS
   RESET-X CHECK PASS
   GATE MBIST PASS
   flat timing: PASS
   clock tree: PASS (partition flops against top flops within 0.150 ns)
   floorplan figures: PASS (channels between partitions at most 50 um)
   9 steps passed; failed: none

The clone had no copy of the locked limits beside it, so ``lock`` had
nothing to compare there; runs signoff-3 and CI passed it in the project's
own folder. The top's step made the partition's sign-off run a second time,
because it named the partition's step as a prerequisite. That prerequisite
has since been removed.

