# ----------------------------------------------------------------------------
# eco.tcl : timing repair on extracted wires for every level
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/common/route.tcl

# ---------------------------------------------------------------- hold repair
# OpenROAD's hold repair delays only the ends under the margin. A router that
# also pads ends which meet it redefines this procedure in its hook, and
# keeps that padding only where the level's routed_hold_padding is 1.
proc repair_hold {margin padding} {
    repair_timing -hold -hold_margin $margin
}
if {[info exists env(LAYOUT_HOOK)]} {
    source $env(LAYOUT_HOOK)
}

load_stage 6_2_route
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer

# The extracted wires include the metal fill as a grounded net, which bounds
# its coupling from above. Sign-off extracts the layout without fill.
read_corner_spefs 6_2_route.filled

# ---------------------------------------------------------------- repair
# Nets are sized on the extracted wires of both corners with the level's
# margins, and only the changed nets are routed again.
global_route -start_incremental
remove_fillers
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
