# ----------------------------------------------------------------------------
# finish.tcl : partition final checks, database and parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

load_stage 6_3_eco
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_final
report_corners 6_final
