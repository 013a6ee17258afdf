# ----------------------------------------------------------------------------
# setup.tcl : partition settings that break the routing limit
# ----------------------------------------------------------------------------

set utilization     0.58
set margin_x        7.68
set margin_y        7.56
set bank_master     RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_halo       40.0
set sample_pins     {smp_*}
set filtered_pins   {flt_*}
set pin_end_length  400.0
set scan_chains     {0 1 2}
set max_layer       TopMetal1
