# ----------------------------------------------------------------------------
# rebalance.tcl : clock balance by buffers measured where placed
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- tree cells
# Tree cells stay where they are while the balance buffers are legalized. A
# moved tree cell reroutes its whole output net, which added up to 0.04 pF
# to a gated branch's root net in run integrate-1. Flops and other cells may
# make room, which keeps the buffers near their loads.
proc hold_tree_cells {sinks} {
    set block [ord::get_db_block]
    foreach node [dict keys [measure_tree $sinks]] {
        set inst [$block findInst $node]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
    }
}

# ---------------------------------------------------------------- placed buffers
# The band under the banks has no free site beside most tree cells. A delay
# buffer dropped onto the cell that it feeds was legalized up to 37 um away
# after it had been measured, and its nets were routed several times as
# long as measured. Each buffer is therefore legalized as it is inserted and
# measured where it stands, on the estimates of its two nets. It is placed
# at the largest size, whose site also takes the smaller ones, and held
# there. Otherwise the walk is that of balance_by_buffers.
proc balance_by_placed_buffers {sinks low high} {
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
        set buffer [get_full_name [insert_buffer -buffer_cell [lindex $balance_sizes end] \
            -load_pins [sta::db_to_sta_pin $iterm] -location $location -buffer_name $name -net_name $name]]
        detailed_placement
        [$block findInst $buffer] setPlacementStatus FIRM

        set best ""
        foreach size $balance_sizes {
            replace_cell $buffer $size
            set new_early [sink_arrival $early_name]
            set new_late [sink_arrival $late_name]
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
