==========================================
Bench runs: top-level testbench brought up
==========================================

The top-level testbench was brought up against the full RTL at
WIDE_SAMPLES = 10 in the sign-off command's bench check, which builds it in
Verilator with its own models of the kit cells.

Failures and fixes
==================

The first complete runs failed in eight of ten cases. The causes, in the
order they were found, are listed below. None of the data-path mismatches
was a design fault.

* Inputs were driven in the same time step as the clock edge after a gap,
  and one simulator let the monitor see the new word in the cycle of the old
  one, so the testbench logged acceptances that the design never made. Inputs
  are now driven 0.1 ns after the edge.
* The testbench's random streams took their state as an inout argument,
  which the sign-off's simulator build read as 0. The ``out_ready`` stream
  then stayed at that state and held the port high only 5 cycles in 500, the
  output queue filled and in_ready stayed low for thousands of cycles, as the
  flow control requires. The gap stream was not affected. Each stream now
  returns its state (verification plan, section 1.5).
* The test access port updated its registers on the rising edge that leaves
  Update-DR, half a cycle after the standard's falling edge. A trst_n in
  that half cycle reset the port before the BIST request toggle flipped, and
  the request was lost (reset_min). The port now updates on the falling edge
  (commit 0558910).
* The SRAM wrappers' checks of the macro's idle rule had no reset and fired
  on a random start state. The checks moved to the view buffer and the log
  lanes, which have one (commit 2337475).

Results
=======

The table below gives the runs of the sign-off bench check at commit
1d0e2e2 (eleven runs, 27.6 s together).

=================  ======  ======================================================
Run                Result  Figures
=================  ======  ======================================================
workload           pass    view_cycles 4128, latency_cycles 23, 20,835 cycles
random (2 seeds)   pass
ramp_forced        pass
control            pass
row_constants      pass
bist_midview       pass
reset_core         pass
reset_test         pass
reset_min          pass    random start state
mbist              pass    all 16 SRAMs, no fail bit, equal partition signatures
=================  ======  ======================================================

The throughput limit of 4,200 cycles a view and the latency limit of 28
cycles hold with 72 and 5 cycles to spare.

Not covered by the bench: A_BIST_EN and the eight-macro limit inside the
partitions (checked by assertions in the BIST controller and the unit
benches), the signature values themselves, a BIST run that finds a fault
(covered by the planted-fault script), and scan.
