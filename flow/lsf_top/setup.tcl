# ----------------------------------------------------------------------------
# setup.tcl : top-level settings by stage
# ----------------------------------------------------------------------------

set design       lsf_top
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set block_views  [list [list $env(BUILD_DIR)/../lsf_part/views/lsf_part.lef $env(BUILD_DIR)/../lsf_part/views/lsf_part_@.lib]]

source $env(FLOW_DIR)/common/setup.tcl
source $env(FLOW_DIR)/common/report.tcl
source $env(FLOW_DIR)/common/scan.tcl

# ---------------------------------------------------------------- floorplan
set die_aspect      [expr {4.0 / 3.0}]
set die_margin      60.48
set part_master     lsf_part
set part_channel    40.0
set macro_halo      10.0
set table_master    RM_IHPSG13_1P_256x32_c2_bm_bist
set table_halo      20.0
set table_gap       40.0
set port_strip      40.0
set pin_layer_h     Metal3
set pin_layer_v     Metal4
set west_pins       {in_* clk rst_n}
set clock_pin       clk
set east_pins       {out_*}
set south_pins      {tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*}
set test_pin_span   160.0
set pin_spacing     4.0

# ---------------------------------------------------------------- power grid
set ring_width      20.0
set ring_spacing    5.0
set ring_offset     8.0
set rail_width      0.44
set m5_width        2.0
set m5_pitch        30.24
set tm1_width       4.0
set tm1_pitch       65.6
set tm2_width       10.0
set tm2_pitch       30.0
set tap_width       20.0
set north_taps      {0.1667 0.5 0.8333}
set south_taps      {0.25 0.75}

# ---------------------------------------------------------------- scan
set scan_chains     {12 13 14}
set test_chains     {15}
set scan_band       60.48

# ---------------------------------------------------------------- placement
set min_layer       Metal2
set max_layer       TopMetal1
set place_density   0.55
set register_reach  100.0
set port_register_reach 100.0
set west_register_ports {in_*}
set east_register_ports {out_*}

# ---------------------------------------------------------------- clock tree
# Leaves are sized for a slew of 150 ps at the slow corner and may span
# 120 um, so that a leaf buffer reaches the fanout limit of 8. The tree
# builder's cells stop at sg13g2_buf_4 and only the roots are sg13g2_buf_8,
# because a sg13g2_buf_8 takes twice the energy an edge and the tree runs at
# the full clock rate (its 555 of them took 3.1 of the top's 5.6 mW of clock
# power in run clock-top-2).
set clock_buffers          {sg13g2_buf_2 sg13g2_buf_4}
set clock_root_buffer      sg13g2_buf_8
set clock_cluster_size     8
set clock_cluster_diameter 120
set clock_max_slew         0.15
set clock_delay_buffer     sg13g2_buf_4
set hold_margin            0.1

# The trunk runs above the log tables, which block Metal1 to Metal4. Its
# last buffers drive two partition pins and their stubs each.
set trunk_buffer           sg13g2_buf_8
set trunk_end_buffer       sg13g2_buf_16
set trunk_spacing          500.0
set trunk_port_offset      5.0
set trunk_layers           Metal5-TopMetal1
set trunk_match            2.0

# The local trees are balanced in steps of one delay buffer into a band of
# 0.1 ns at the slow corner, a first guess of the step is measured as it
# goes.
set clock_tap_step         {slow 0.12 fast 0.05}
set clock_balance_spread   0.10
set clock_balance_rounds   4
set clock_aim_bias         0.0

# ---------------------------------------------------------------- router hooks
# OpenROAD has no layer range for single nets, so the trunk's layers are then
# left to the router and read back from the routed DEF. A router that has one
# redefines this procedure in its hook.
proc keep_net_layers {nets layers {match ""}} {
    puts "no layer range for [llength $nets] nets in this router"
}

# The two arms' sections are routed as pairs of equal length.
proc keep_trunk_layers {} {
    global trunk_layers trunk_match
    set block [ord::get_db_block]
    set feed {}
    for {set index 0} {[$block findNet clock_feed_$index] ne "NULL"} {incr index} {
        lappend feed clock_feed_$index
    }
    keep_net_layers $feed $trunk_layers
    for {set index 1} {[$block findNet clock_west_$index] ne "NULL"} {incr index} {
        keep_net_layers [list clock_west_$index clock_east_$index] $trunk_layers $trunk_match
    }
}
if {[info exists env(NET_LAYER_HOOK)]} {
    source $env(NET_LAYER_HOOK)
}
