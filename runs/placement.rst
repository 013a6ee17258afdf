===========================================
Run place-1: both levels placed and clocked
===========================================

The first placement of the full-size design at WIDE_SAMPLES = 10 (commit
e3e5a11) took the partition and then the top through synthesis,
floorplan, scan swap, global placement with repair, and clock tree. Both
levels hold 16 SRAMs at their real size: three 512x64 banks in each
partition and four 256x32 log tables at the east end of the spine.

Results
=======

The table below gives the figures at the slow corner. The clock-tree stage
times the slow and fast corners.

==============================  ==================  ==================
Figure                          lsf_part            lsf_top
==============================  ==================  ==================
Synthesized cells, registers    27,481, 6,142       14,253, 4,206
Placed cells                    31,654              17,574
Outline                         1644.96 x 1035.72   3451.20 x 2589.30
Utilization of the free rows    61.2% (sized 58%)   38.3% of the spine
Placed WNS, TNS (ns)            +0.559, 0           +0.473, 0
After clock tree, setup (ns)    +0.234              +0.104
After clock tree, hold (ns)     +0.100              +0.100
Floorplan check                 0 targets missed    0 targets missed
Early sign-off on the DEF       PARTIAL (passes)    PARTIAL (passes)
Equivalence with the RTL        proved              proved
==============================  ==================  ==================

The placed WNS is within 5% of the period (no worse than -0.39 ns) at both
levels, so no RTL change was needed for timing.

Paths and decisions
===================

The bank read paths failed first with ideal clocks, because the 512x64 read
takes up to 6.59 ns of the period and the capture flops sit east of the
stack. Placement therefore times the banks as clocked 1.3 ns early, and the
clock tree builds that advance by feeding each bank from its own buffer off
the clock port (0.8 to 1.1 ns), with repair making up the rest. The
partition's worst placed path is now a reset recovery path from the reset
synchronizer to the view buffer (arrival 3.83 ns), with the data paths
behind it.

At the top the latest path in synthesis ran through a log lane's
interpolation (segment rest to the fractional sum), which synthesis missed
by 0.15 ns by its estimate. Placement repair closed it (+0.473 ns).

The partition timing views are written after the partition's clock tree.
Written from the placement with ideal clocks, the clock pin showed about
6 pF and the top saw four slew failures.

Left open
=========

* No Metal5 straps run in the top's spine, because straps parallel to the
  rails broke the rail connections. The spine uses Metal5 only over the log
  tables, against the plan's spine straps.
* A trial global route of the partition ended with 1,682 gcell edges over
  their adjusted capacity and none over the full capacity, with estimated
  slack of +0.04 ns setup and -0.02 ns hold. It was not kept.
* The top is timed against the partition's timing model, so paths inside
  the partitions and the partition-to-spine clock latency are not in its
  figures. No flat timing run has been made.
* The power grid is sized from an estimate of 0.6 W at activity 0.2 (about
  0.54% drop by hand). The IR check has not run.
