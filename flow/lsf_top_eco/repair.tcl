# ----------------------------------------------------------------------------
# repair.tcl : timing repair on extracted wires, changed nets routed again
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_7_route
read_start_cells
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer
read_corner_spefs 7_7_route

# ---------------------------------------------------------------- repair
# New cells may be resized and any net buffered, with the top's own margins.
# Start cells keep their size and place.
set before [new_cells]
global_route -start_incremental
protect_start 0
repair_design -cap_margin $routed_load_margin -slew_margin $routed_load_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_hold $routed_hold_margin $routed_hold_padding
release_start

set added [lmap inst [new_cells] { if {$inst in $before} continue; set inst }]
set removed [clear_fill $added $fill_margin]
legalize
check_placement -verbose
global_connect
global_route -end_incremental
puts "repair: [llength $added] cells added, $removed fill cells removed"

# ---------------------------------------------------------------- route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_layer \
    -output_drc $reports/7_8_repair.drc -verbose 1

save_stage 7_8_repair
