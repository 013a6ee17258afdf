# ----------------------------------------------------------------------------
# balance.tcl : clock tree balance by measured delay buffers
# ----------------------------------------------------------------------------

# Delay buffers by size, smallest first
set balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

source $env(FLOW_DIR)/common/tree.tcl

# ---------------------------------------------------------------- tree walk
# Rising clock pins of the flops, banks aside
proc balance_sinks {} {
    set sinks {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![get_property [get_property $pin instance] is_memory]} { lappend sinks [get_full_name $pin] }
    }
    return $sinks
}

# The stage times the slow and the fast corner together, and the late
# arrival is the slow corner's, which is the midpoint that the spread counts
# scaled by the late derate.
proc sink_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc sink_range {sinks} {
    set arrivals [lmap name $sinks { sink_arrival $name }]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# ---------------------------------------------------------------- window
# How far a branch lies outside the window, at its earliest and latest flop
proc window_miss {early late low high} {
    expr {max(0.0, $low - $early) + max(0.0, $late - $high)}
}

# Earliest and latest flop of a branch, by name
proc branch_ends {node} {
    global arrival node_sinks
    set names [dict get $node_sinks $node]
    set early_name [lindex $names 0]
    set late_name $early_name
    foreach name $names {
        if {[dict get $arrival $name] < [dict get $arrival $early_name]} { set early_name $name }
        if {[dict get $arrival $name] > [dict get $arrival $late_name]} { set late_name $name }
    }
    list $early_name $late_name
}

proc shift_branch {node shift} {
    global arrival node_sinks
    foreach name [dict get $node_sinks $node] {
        dict set arrival $name [expr {[dict get $arrival $name] + $shift}]
    }
}

# ---------------------------------------------------------------- delay buffers
# Tree cells stay where they are while placed balance buffers are legalized.
# A moved tree cell reroutes its whole output net, which added up to 0.04 pF
# to a gated branch's root net in run integrate-1. Flops and other cells may
# make room, which keeps the buffers near their loads.
proc hold_tree_cells {sinks} {
    set block [ord::get_db_block]
    foreach node [dict keys [measure_tree $sinks]] {
        set inst [$block findInst $node]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
    }
}

# From the root down, a branch that starts early in the window and has room
# below its end for the shortest step gets a delay buffer at its input. The
# buffer takes the size whose measured delay brings the branch closest to
# the window, and the branches below are judged on the moved arrivals. Sizes
# stop at sg13g2_buf_4, because a larger input slows the branches beside it.
# Returns the buffers.
#
# With placed set, each buffer is legalized as it is inserted and measured
# where it stands, on the estimates of its two nets. The band under the
# partition's banks has no free site beside most tree cells, and a buffer
# dropped onto the cell that it feeds was legalized up to 37 um away after
# it had been measured. It is placed at the largest size, whose site also
# takes the smaller ones, and held there. This walk keeps the first shortest
# step of 0.08 ns, as in the partition's balance of run clock-9.
proc balance_by_buffers {sinks low high {placed 0}} {
    global balance_sizes
    set order [measure_tree $sinks]
    set block [ord::get_db_block]
    set buffers {}
    set shortest 0.08
    foreach {node depth} $order {
        lassign [branch_ends $node] early_name late_name
        set early [sink_arrival $early_name]
        set late [sink_arrival $late_name]
        if {$early >= $low - $shortest / 2.0 || $late + $shortest > $high} continue

        set inst [$block findInst $node]
        set iterm [tree_input $inst]
        if {$iterm eq "" || [tree_driver $iterm] eq ""} continue
        set box [$inst getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        set name [string map {. _ [ _ ] _ \\ {}} $node]_balance
        set first_size [lindex $balance_sizes [expr {$placed ? "end" : 0}]]
        set buffer [get_full_name [insert_buffer -buffer_cell $first_size \
            -load_pins [sta::db_to_sta_pin $iterm] -location $location -buffer_name $name -net_name $name]]
        if {$placed} {
            detailed_placement
            [$block findInst $buffer] setPlacementStatus FIRM
        }

        set best ""
        foreach size $balance_sizes {
            replace_cell $buffer $size
            set new_early [sink_arrival $early_name]
            set new_late [sink_arrival $late_name]
            if {!$placed} { set shortest [expr {min($shortest, $new_late - $late)}] }
            if {$new_late > $high} continue
            set miss [window_miss $new_early $new_late $low $high]
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $size $miss] }
        }
        if {$best eq ""} {
            remove_buffers [list $buffer]
            continue
        }
        replace_cell $buffer [lindex $best 0]
        lappend buffers $buffer
        shift_branch $node [expr {[sink_arrival $late_name] - $late}]
    }
    return $buffers
}
