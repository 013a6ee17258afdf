# ----------------------------------------------------------------------------
# setup.tcl : partition settings by stage
# ----------------------------------------------------------------------------

set design       lsf_part
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_views  {}

source $env(FLOW_DIR)/common/setup.tcl
source $env(FLOW_DIR)/common/report.tcl
source $env(FLOW_DIR)/common/scan.tcl

# ---------------------------------------------------------------- floorplan
set utilization     0.58
set die_aspect      [expr {4.0 / 3.0}]
set spine_height    400.0
set die_margin      60.48
set part_channel    40.0
set margin_x        7.68
set margin_y        7.56
set bank_master     RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_halo       40.0
set bank_channel    120.0
set pin_layer_v     Metal4
set sample_pins     {smp_*}
set filtered_pins   {flt_*}
set pin_end_length  400.0

# Pins on the spine edge, by group from west to east: first and last pin
# centre in um from the partition's west edge. The clock pin sits at the
# middle of the edge.
set pin_groups {
    samples  {smp_*}                                   149.28  399.84
    bist     {bist_*}                                  835.68  925.92
    scan_out {scan_out*}                              1059.36 1062.24
    filtered {flt_*}                                  1245.60 1356.96
    control  {cfg_* rst_n test_mode scan_en}          1380.00 1630.08
    scan_in  {scan_in*}                               1640.16 1642.08
}
set clock_pin       clk

# ---------------------------------------------------------------- power grid
set rail_width      0.44
set m5_width        2.0
set m5_pitch        30.24
set tm1_width       6.0
set tm1_pitch       40.0

# ---------------------------------------------------------------- scan
set scan_chains     {0 1 2}
set scan_band       60.48

# ---------------------------------------------------------------- placement
set min_layer       Metal2
set max_layer       Metal5
set place_density   0.66
set bank_clock_advance 1.3
set register_reach  100.0

# The capture, address and enable registers of the two banks that face each
# other across the channel fill its middle rows, which begin 45 um from
# their pins, and the write-data registers beside them then lie up to
# 150 um from their pins. Launch paths into a bank have about 4 ns to spare.
set launch_reach    150.0

# ---------------------------------------------------------------- clock tree
# Leaves are sized for a slew of 150 ps at the slow corner and may span
# 120 um, so that a leaf buffer reaches the fanout limit of 8. At the
# default aim of 84 ps and 60 um the leaves drove three flops on average.
# Only the root takes a sg13g2_buf_16, because each one costs as much clock
# power as four sg13g2_buf_4.
set clock_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer      sg13g2_buf_16
set clock_input_buffer     sg13g2_buf_16
set clock_cluster_size     8
set clock_cluster_diameter 120
set clock_max_slew         0.15
# Tree wires stop at 500 um, so that a detour of the router moves a branch
# by little, and nets above the leaves stay on Metal4 and Metal5. The tree
# is balanced on its routed wires to a window of 90 ps below the latest
# flop, in late arrivals at the slow corner.
set clock_buffer_distance  500
set clock_min_layer        Metal4
set clock_balance_window   0.09
set hold_margin            0.1
