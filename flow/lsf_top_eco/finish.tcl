# ----------------------------------------------------------------------------
# finish.tcl : fill again, final checks and database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_9_antenna
read_start_cells
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer

# ---------------------------------------------------------------- fill
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose
check_antennas -report_file $reports/6_final.antenna
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final.$net.grid
}
puts "finish: [unrouted_nets] nets without wires"

# ---------------------------------------------------------------- results
save_stage 6_final
