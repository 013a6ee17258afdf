=====================================================
Run integrate-1: both levels with the 1.3 clock plan
=====================================================

Run integrate-1 built both levels from a clean clone of commit 3584ed4 (8
threads, empty build folder), the first build with the partition's and the
top's new clock structure together, and ran the clock-tree check on it. No
sign-off run, ``make signoff`` or hand-off check was run on this build.

The flow's final reports give positive slack at both levels.

.. code-block:: text

   lsf_part  slow   setup   0.263  tns     0.000  hold   0.249  hold_tns     0.000
   lsf_part  fast   setup   2.240  tns     0.000  hold   0.073  hold_tns     0.000
   lsf_top   slow   setup   0.278  tns     0.000  hold   0.229  hold_tns     0.000
   lsf_top   fast   setup   2.342  tns     0.000  hold   0.079  hold_tns     0.000

The clock-tree check (verification plan, section 9.1) gave these rows.

.. code-block:: text

   flop_spread      lsf_part slow       0.249  <=0.150      FAIL
   insertion        lsf_part slow       2.143  <3.040       PASS  range 1.894 to 2.143
   flop_spread      lsf_top  slow       0.221  <=0.150      FAIL
   insertion        lsf_top  slow       3.226  <4.680       PASS  range 3.005 to 3.226
   pin_spread       lsf_top  slow       0.001  <=0.030      PASS
   pin_spread       lsf_top  fast       0.002  <=0.030      PASS
   mean_offset      flat     slow       0.076  +-0.050      FAIL  partition 3.200, top 3.125
   mean_offset      flat     fast       0.040  +-0.050      PASS
   clk_capacitance  lsf_part slow       0.023  <=0.100      PASS

On the partition of release 1.3 the four pins arrive within 2 ps of each
other, and the top's flops spread over 0.221 ns (0.313 ns on the older
partition in run clock-top-1). The partitions' flops arrive 0.076 ns after
the top's at the slow corner, because the local trees aim at pin arrival
plus the views' mean insertion, which assumes an ideal edge at the pin. Both
spreads and the slow offset are listed in ``signoff/pending``. Clock power,
sign-off and the own checks other than the clock-tree check were not run on
this build.
