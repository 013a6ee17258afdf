=========================================================
Run gating-1: clock gates for the holding register groups
=========================================================

Run breakdown-1 showed that the flops' clock pins draw 13.2 mW of a
partition's 28.02 mW, and that the configuration unit and the BIST engine
clock 847 flops every cycle although none of them changes at the workload.
Release 1.1 puts each such group behind a gate of its own, enabled by its
load condition (specification, section 9). State machines, pulse flops and
the BIST request synchronizer stay on the free clock (review rows DR-11 to
DR-14).

1 Gates
=======

The flops behind the new gates were counted in the synthesized netlists. The
table below compares them with the groups of the plan.

=========================  =====  ============  =========
Unit                       Flops  Behind gates  New gates
=========================  =====  ============  =========
lsf_part_config            597    597           38
lsf_mbist_engine, banks    250    227           1
lsf_config                 225    210           7
lsf_mbist_engine, tables   188    164           1
lsf_mbist_ctrl             193    176           1
=========================  =====  ============  =========

The partition has 824 gated flops of 847 and the top 550 of 606. The rest
are the engines' state and read flags and the controller's state, pulses and
synchronizer. Partition synthesis gave 26,274 cells against 27,481, because
the load multiplexers of the gated registers are gone.

2 Power of the partition
========================

The partition was built through routing on commit 79ad805 with the release
1.0 tree settings, and sign-off's power check was run on it alone
(``signoff run signoff/lsf_part.toml --only power``). The table below
compares it with run release-1 (mW, typical corner, workload run).

=====================  =========  ========  ======
Group                  release-1  gating-1  Change
=====================  =========  ========  ======
Total                  28.02      22.48     -5.54
Clock group            8.46       7.32      -1.13
Sequential             15.03      10.62     -4.41
Combinational          3.25       3.25      0.00
SRAMs                  1.29       1.29      0.00
=====================  =========  ========  ======

Run breakdown-1 estimated 5.75 mW for the gating, of which 4.49 mW in the
flops' clock pins and 1.32 mW in the leaf buffers that go quiet with them.
The measured saving is 5.54 mW, and the clock group fell by 1.13 mW against
the estimated 1.32 mW. The cause of that difference was not traced.

3 Not checked in this run
=========================

The top's power was not measured with the gating alone, because its power
check needs the partition's own sign-off run first. Both levels are measured
together with the new trees in run release-2 (``release_2.rst``). This run
did no timing, DRC or LVS sign-off.
