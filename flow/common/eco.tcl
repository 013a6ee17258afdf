# ----------------------------------------------------------------------------
# eco.tcl : timing repair on extracted wires for every level
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/common/route.tcl

load_stage 6_2_route
use_kit_vias
if {[info exists clock_min_layer]} {
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
} else {
    set_routing_layers -signal $min_layer-$max_layer
}
global_route -start_incremental
remove_fillers

# ---------------------------------------------------------------- clock balance
# A level that balances its clock tree on its routed wires does so on the
# extraction without fill, as sign-off extracts, since fill adds about 0.1 ns
# more to the sparse regions' clock paths than to the crowded ones.
if {[llength [info procs balance_routed_tree]]} {
    read_corner_spefs 6_2_route
    balance_routed_tree
}

# The extracted wires include the metal fill as a grounded net, which bounds
# its coupling from above. Sign-off extracts the layout without fill.
read_corner_spefs 6_2_route.filled

# ---------------------------------------------------------------- repair
# Nets are sized on the extracted wires of both corners with the level's
# margins, and only the changed nets are routed again.
repair_design -cap_margin $routed_load_margin -slew_margin $routed_load_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_hold $routed_hold_margin $routed_hold_padding
detailed_placement
filler_placement $fill_masters
global_connect
global_route -end_incremental

detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_layer \
    -output_drc $reports/6_3_eco.drc -verbose 1
save_stage 6_3_eco
