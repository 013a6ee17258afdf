# ----------------------------------------------------------------------------
# clock.tcl : partition clock tree, balance, bank advance and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 4_place
set_routing_layers -signal $min_layer-$max_layer

# ---------------------------------------------------------------- banks off the tree
# The banks are hung on the clock port, ahead of the tree, so that they are
# clocked early by the registers' insertion delay. Their read data has no
# time to spare and their inputs have.
set bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        lappend bank_clock_pins $iterm
        $iterm disconnect
    }
}

# ---------------------------------------------------------------- tree
# The kit limits every driver to a fanout of 8, the tree's leaves too.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -max_slew $clock_max_slew

# Each bank gets one buffer of its own at its clock pins, fed from the port.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
foreach {clock bist_clock} $bank_clock_pins {
    set bank [$clock getInst]
    set name [string map {. _ [ _ ] _ \\ {}} [$bank getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_port_net
    [$buffer findITerm X] connect $net
    $clock connect $net
    $bist_clock connect $net
    set pin [$clock getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
detailed_placement

# ---------------------------------------------------------------- propagated timing
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- tree walk
# A tree cell is a clock buffer or a clock gate, entered at A or CLK.
proc tree_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} { return [$inst findITerm CLK] }
    if {[string match sg13g2_buf_* $master]} { return [$inst findITerm A] }
    return ""
}

proc tree_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

# Late arrival of each flop, and the earliest and latest flop below each
# tree cell
proc measure_tree {sinks} {
    global sink_arrival node_children node_earliest node_latest tree_root
    set sink_arrival [dict create]
    set node_children [dict create]
    set node_earliest [dict create]
    set node_latest [dict create]
    foreach name $sinks {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        dict set sink_arrival $name $arrival
        set iterm [sta::sta_to_db_pin $pin]
        set child ""
        while {[set inst [tree_driver $iterm]] ne ""} {
            set node [$inst getName]
            if {$child ne ""} { dict set node_children $node $child 1 }
            if {![dict exists $node_earliest $node] || $arrival < [dict get $node_earliest $node]} {
                dict set node_earliest $node $arrival
            }
            if {![dict exists $node_latest $node] || $arrival > [dict get $node_latest $node]} {
                dict set node_latest $node $arrival
            }
            set tree_root $node
            set child $node
            set iterm [tree_input $inst]
            if {$iterm eq ""} break
        }
    }
}

# Delay buffers for a branch, from the root down: as many as lift its
# earliest flop to the floor, but never its latest past the ceiling
proc plan_delays {node shift floor ceiling} {
    global plan node_children node_earliest node_latest balance_step
    set early [expr {[dict get $node_earliest $node] + $shift}]
    set late [expr {[dict get $node_latest $node] + $shift}]
    set needed [expr {int(ceil(($floor - $early) / $balance_step - 0.5))}]
    set allowed [expr {int(floor(($ceiling - $late) / $balance_step))}]
    set count [expr {min($needed, $allowed)}]
    if {$count > 0} {
        lappend plan $node $count
        set shift [expr {$shift + $count * $balance_step}]
    }
    if {![dict exists $node_children $node]} return
    foreach child [dict keys [dict get $node_children $node]] {
        plan_delays $child $shift $floor $ceiling
    }
}

proc insert_delay {node} {
    global clock_delay_buffer
    set inst [[ord::get_db_block] findInst $node]
    set iterm [tree_input $inst]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set name [string map {. _ [ _ ] _ \\ {}} $node]_balance
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [sta::db_to_sta_pin $iterm] \
        -location $location -buffer_name $name -net_name $name]
    return [get_full_name $buffer]
}

# Mean delay that one inserted buffer added, input to input
proc measured_step {buffers} {
    set steps {}
    foreach name $buffers {
        set input [get_property [get_pins $name/A] arrival_max_rise]
        set net [get_nets -of_objects [get_pins $name/X]]
        set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
        lappend steps [expr {[get_property $load arrival_max_rise] - $input}]
    }
    return [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
}

# ---------------------------------------------------------------- balance on routed wires
# The tree is balanced on wires estimated from the placement, and routed
# clock wires in the crowded band under the banks come out slower than
# elsewhere, which doubled the spread of flop arrivals. A trial global route
# gives arrivals that follow the routed ones, and each branch that is early on
# it gets delay buffers at its input, as many as its latest flop allows.
source $env(FLOW_DIR)/common/route.tcl
use_kit_vias
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $reports/5_cts.congestion.rpt
estimate_parasitics -global_routing

set balance_sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_memory]} { lappend balance_sinks [get_full_name $pin] }
}

set stream [open $reports/5_cts.balance w]
puts $stream [format "%-6s %8s %8s %8s %8s" round buffers earliest latest step]
set balance_step $clock_balance_step
set inserted {}
set inserted_all {}
for {set round 0} {1} {incr round} {
    measure_tree $balance_sinks
    set latest [tcl::mathfunc::max {*}[dict values $sink_arrival]]
    set earliest [tcl::mathfunc::min {*}[dict values $sink_arrival]]
    if {[llength $inserted]} { set balance_step [measured_step $inserted] }
    puts $stream [format "%-6d %8d %8.3f %8.3f %8.3f" $round [llength $inserted_all] $earliest $latest $balance_step]
    if {$round == $clock_balance_rounds || $latest - $earliest <= $clock_balance_spread} break

    set plan {}
    plan_delays $tree_root 0.0 [expr {$latest - $clock_balance_spread}] $latest
    if {![llength $plan]} break

    global_route -start_incremental
    set inserted {}
    foreach {node count} $plan {
        for {set index 0} {$index < $count} {incr index} {
            lappend inserted [insert_delay $node]
        }
    }
    lappend inserted_all {*}$inserted
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
close $stream
foreach name $inserted_all { set_dont_touch [get_cells $name] }
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
save_stage 5_cts
report_stage 5_cts
tee -quiet -file $reports/5_cts.skew {report_clock_skew}
