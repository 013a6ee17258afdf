# ----------------------------------------------------------------------------
# finish.tcl : top final checks and database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

load_stage 6_4_trim
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer

# ---------------------------------------------------------------- checks
global_connect
check_placement -verbose
check_antennas -report_file $reports/6_final.antenna
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final.$net.grid
}

# ---------------------------------------------------------------- results
save_stage 6_final
