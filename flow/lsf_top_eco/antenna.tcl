# ----------------------------------------------------------------------------
# antenna.tcl : boundary diodes and antenna repair of the changed nets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_8_repair
read_start_cells
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]
set before [new_cells]

# ---------------------------------------------------------------- boundary diodes
# As at the release, every top-level gate that a partition output drives
# gets a diode beside it, since sign-off's antenna check does not see the
# partition's own metal. Only new gates lack one.
global_route -start_incremental
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || ![is_signal $net]} continue
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [is_start $cell] || [[$cell getMaster] isBlock]} continue
            if {[[$cell getMaster] getName] eq $diode_master} continue
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_master] eco_boundary_diode_[incr diodes]]
            [$diode findITerm A] connect $net
            set box [$cell getBBox]
            $diode setLocation [$box xMin] [$box yMin]
            $diode setPlacementStatus PLACED
        }
    }
}

# ---------------------------------------------------------------- antenna repair
# Rerouted nets can break the rules again, so repair and route alternate
# until the check finds nothing.
set rounds 0
while {1} {
    set added [lmap inst [new_cells] { if {$inst in $before} continue; set inst }]
    clear_fill $added $fill_margin
    legalize
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_layer \
        -output_drc $reports/7_9_antenna.drc -verbose 1
    set before [new_cells]
    set violations [check_antennas]
    puts "antenna: round $rounds, $violations violations"
    if {$violations == 0 || $rounds == $antenna_rounds} break
    incr rounds
    global_route -start_incremental
    repair_antennas $diode_master -ratio_margin 10
}
check_placement -verbose
puts "antenna: $diodes boundary diodes, $rounds rounds of repair"

save_stage 7_9_antenna
