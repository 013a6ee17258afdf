# ----------------------------------------------------------------------------
# eco.tcl : timing repair on extracted wires for every level
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/common/route.tcl

open_routed_stage 6_2_route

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
route_changed_nets 6_3_eco
save_stage 6_3_eco
