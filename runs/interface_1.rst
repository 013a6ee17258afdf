=====================================================================
Run interface-1: interface registers placed beside their pins
=====================================================================

Both levels were built from synthesis at the 144 MHz clock (6.944 ns), once
with the layout scripts of commit 8875072 and once with those of commit
53c3ed4, which fix the interface registers before global placement
(implementation notes, section 16). The RTL is that of release 1.3, so the
write data and the bank addresses are not yet registered at each macro.
Timing is the flow's own at the slow corner, up to the detailed route and
its extraction. The repair on extracted wires, the final stage and sign-off
were not run.

1 Cause
=======

Placed freely, the registers at the macro pins and ports lay far from them.
The floorplan check, traced on the placed DEF of commit 8875072, reads:

::

   FAIL  lsf_part: 192 capture registers within 100 um of their macro pins (185 beyond, worst 1222.7 um at u_mbist.read_data[129]$_DFF_P_)
   FAIL  lsf_top: 70 output registers within 100 um of their ports (70 beyond, worst 2711.9 um at u_link_tx.out_data[46]$_DFF_PN0_)
   FAIL  lsf_top: 76 input registers within 100 um of their ports (76 beyond, worst 438.1 um at u_link_rx.beat_data[24]$_DFF_P_)

At the top, 25 of the 146 port registers found no free site within 100 um
of their pins at first. The link pins lay in clusters of about 80 um, and
the log tables left less than one register's width of rows at the east
edge. The pins are now spread over the spine's height and the table block
stands 30 um further west. Fixed at their pins, the tables' capture
registers then spread over each table's width, and the interpolation after
them missed by 0.39 ns after routing
(``u_log3.segment_word[28]`` to ``u_log3.ln_fraction[11]``). The tables'
registers are therefore pulled into reach after a first global placement.

2 Result
========

Every found register lies within its reach, and each of the six rules
fails once under ``make check-floorplan-moved``. The table below
compares the builds, in ns at the slow corner.

================================  ================  ================
Figure                            8875072           53c3ed4
================================  ================  ================
Partition, placed                 +0.153 / 0        +0.153 / 0
Partition, clock tree             +0.064 / 0        +0.214 / 0
Partition, global route           +0.191 / 0        +0.358 / 0
Partition, detailed route         -0.560 / -9.882   -0.279 / -1.567
Top, placed                       +0.115 / 0        +0.065 / 0
Top, clock tree                   -0.478 / -11.127  -0.004 / -0.011
Top, global route                 +0.079 / 0        +0.035 / 0
Top, detailed route               -0.087 / -0.346   -0.110 / -0.732
Top, hold at fast, routed         +0.054            -0.005
Top cell area, placed             390,499 um2       403,922 um2
================================  ================  ================

Each entry gives the worst slack and the total negative slack. The
partition's worst routed path is still ``u_column.queue_entry`` to
``u_window.gather_keys``, which the rules do not touch, so its gain is
partly the draw of a new placement. The top's clock-tree figure gained from
the link transmitter's logic moving east with its output registers, where
``out_ready`` meets it. Its routed worst path is
``u_config.reference[0]`` to ``u_log3.value[10]`` (-0.110 ns). Neither
level had a router or antenna marker.

3 Open points
=============

The partition's 216 registers found now include 21 shared by the three
banks, and 393 bank pins have no register of their own. With the release
2.0 RTL, the first two banks will need about 88% of the channel's rows for
their registers. The channel's share of 25% now counts them apart, and the
other cells already fill 0.239 of it (0.169 before). One capture register at
the top lies at 93.6 um after legalization, close to its reach.
