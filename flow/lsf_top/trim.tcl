# ----------------------------------------------------------------------------
# trim.tcl : top clock balance trimmed on the repaired wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $env(FLOW_DIR)/common/route.tcl
source [file dirname [info script]]/balance.tcl

open_routed_stage 6_3_eco

# ---------------------------------------------------------------- clock balance
# The route of the nets that the balance buffers split moves their branches
# by up to 0.06 ns. The delay buffers are resized once more on the repaired
# stage's own extraction, which leaves every net in place.
read_corner_spefs 6_3_eco
balance_routed_tree 6_4_trim

# ---------------------------------------------------------------- repair
# Hold cells go only to ends under the margin of the repair on extracted
# wires.
repair_hold 0.05 0
route_changed_nets 6_4_trim
save_stage 6_4_trim
