# ----------------------------------------------------------------------------
# clock.tcl : top clock trees, balance, partition pins and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 4_place
set_routing_layers -signal $min_layer-$max_layer

# ---------------------------------------------------------------- trees
# One tree for clk along the spine, which also reaches the partitions and the
# log tables, and a small one for tck. Every leaf cluster stays within the
# kit's fanout limit of 8.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance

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

# Tree cells above the partitions' clock pins and the log tables keep their
# timing, since the pins are aimed on their own and the tables may run early.
proc fixed_nodes {pins} {
    set fixed [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        while {[set inst [tree_driver $iterm]] ne ""} {
            dict set fixed [$inst getName] 1
            set iterm [tree_input $inst]
            if {$iterm eq ""} break
        }
    }
    return $fixed
}

# Delay buffers for a branch, from the root down: as many as lift its
# earliest flop to the floor, but never its latest past the ceiling
proc plan_delays {node shift floor ceiling} {
    global plan node_children node_earliest node_latest node_fixed balance_step
    set early [expr {[dict get $node_earliest $node] + $shift}]
    set late [expr {[dict get $node_latest $node] + $shift}]
    set needed [expr {int(ceil(($floor - $early) / $balance_step - 0.5))}]
    set allowed [expr {int(floor(($ceiling - $late) / $balance_step))}]
    set count [expr {min($needed, $allowed)}]
    if {$count > 0 && ![dict exists $node_fixed $node]} {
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
# clock wires along the spine came out slower toward the east end. A trial
# global route gives arrivals that follow the routed ones, and each branch
# that is early on it gets delay buffers at its input, as many as its latest
# flop allows.
source $env(FLOW_DIR)/common/route.tcl
use_kit_vias
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_report_file $reports/5_cts.congestion.rpt
estimate_parasitics -global_routing

set balance_sinks {}
set other_sinks [get_pins -of_objects [get_cells * -filter "ref_name == $part_master"] -filter "name == clk"]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend other_sinks $pin
    } else {
        lappend balance_sinks [get_full_name $pin]
    }
}
set node_fixed [fixed_nodes $other_sinks]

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

# ---------------------------------------------------------------- partition clock pins
# The tree balances a partition's clock pin against the latest flop of its
# timing model, which leaves the partition's flops on average early by about
# half of its own skew. Each pin therefore gets buffers until the mean of its
# flops (pin arrival plus the mean insertion written beside the model) lies
# within the tolerance of the top's own mean. No buffer is added once any
# corner is late by the tolerance, because each buffer moves the slow corner
# about twice as far as the fast one. The arrivals come from the trial route,
# which the routed top follows more closely than the placement estimate.
set partition_tolerance 0.05
set partition_stages    3
set views_dir [file dirname [lindex $block_views 0 1]]

set partition_insertion [dict create]
set top_arrival [dict create]
foreach name $corners {
    set stream [open $views_dir/${part_master}_$name.clock]
    dict set partition_insertion $name [dict get [read $stream] mean_insertion_ns]
    close $stream
    dict set top_arrival $name [mean_clock_arrival clk $name]
}

# Offset of a partition's mean flop from the top's mean flop, by corner
proc partition_offsets {pin} {
    global corners partition_insertion top_arrival
    set offsets {}
    foreach name $corners {
        with_output_to_variable text { report_arrival -scene $name -digits 4 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no clk arrival at [get_full_name $pin] in corner $name"
        }
        set mean [expr {($early + $late) / 2.0 + [dict get $partition_insertion $name]}]
        lappend offsets [expr {$mean - [dict get $top_arrival $name]}]
    }
    return $offsets
}

set block [ord::get_db_block]
set stream [open $reports/5_cts.partitions w]
puts $stream [format "%-8s %6s  %s" instance buffers "offset by corner ($corners), ns"]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set box [[$inst findITerm clk] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set offsets [partition_offsets $pin]
    puts $stream [format "%-8s %6d  %s" $name 0 [lmap offset $offsets { format %+.3f $offset }]]
    for {set stage 1} {$stage <= $partition_stages} {incr stage} {
        if {[tcl::mathfunc::min {*}$offsets] >= -$partition_tolerance} break
        if {[tcl::mathfunc::max {*}$offsets] >= $partition_tolerance} break
        global_route -start_incremental
        set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $pin -location $location \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        set_dont_touch $buffer
        global_route -end_incremental
        estimate_parasitics -global_routing
        set offsets [partition_offsets $pin]
        puts $stream [format "%-8s %6d  %s" $name $stage [lmap offset $offsets { format %+.3f $offset }]]
    }
}
close $stream
detailed_placement

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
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
