# ----------------------------------------------------------------------------
# route.tcl : incremental route of the new and changed nets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_6_scan
read_start_cells
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer
global_connect

# ---------------------------------------------------------------- route
# The earlier stages took the wires off every net whose pins changed, so
# only those nets are routed, and the start's wires stay.
set unrouted [unrouted_nets]
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_layer \
    -output_drc $reports/7_7_route.drc -verbose 1
puts "route: $unrouted nets routed, [unrouted_nets] left without wires"

save_stage 7_7_route
