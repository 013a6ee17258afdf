# ----------------------------------------------------------------------------
# route.tcl : top detailed route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

load_stage 6_1_global
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer

# ---------------------------------------------------------------- detailed route
keep_trunk_layers
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_layer \
    -output_drc $reports/6_2_route.drc -verbose 1

save_stage 6_2_route
