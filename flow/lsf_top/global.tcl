# ----------------------------------------------------------------------------
# global.tcl : top global route, repair, antennas and fill
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

load_stage 5_cts
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]

# ---------------------------------------------------------------- port buffers
# Repair left most ports with a buffer of their own. The rest get one here,
# so that the board side of every port meets one known cell.
proc is_buffer {iterm} {
    string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [is_buffer [lindex $iterms 0]])} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
        -buffer_name port_buffer -net_name port_net
}
detailed_placement

# ---------------------------------------------------------------- boundary diodes
# The partition's LEF gives its pins' metal, gate and diffusion areas, but
# sign-off's antenna check reads only the gates and diffusion, so there the
# wire from a partition's output to a gate here is judged without the
# partition's own metal. Each such gate gets a diode beside it. The
# partitions' inputs have theirs inside the partition.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock]} continue
            set box [$cell getBBox]
            add_diode $net [$box xMin] [$box yMin]
        }
    }
}
detailed_placement
global_connect

# ---------------------------------------------------------------- global route
keep_trunk_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_report_file $reports/6_1_global.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 6_1_global.routed

# ---------------------------------------------------------------- repair
# Hold into the log tables keeps the clock tree stage's margin, and only
# the ends that miss it get delay.
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_global.repaired.rpt

# ---------------------------------------------------------------- antennas
global_route -start_incremental
repair_antennas $diode_master -ratio_margin 10
detailed_placement
global_route -end_incremental
check_antennas -report_file $reports/6_1_global.antenna

# ---------------------------------------------------------------- fill
# Plain fill cells only, placed ahead of the detailed route, since the kit's
# decap cells break the Metal1 spacing rule.
filler_placement $fill_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -global_routing
save_stage 6_1_global
report_stage 6_1_global
report_corners 6_1_global
