# ----------------------------------------------------------------------------
# tree.tcl : clock tree walk from a register upward
# ----------------------------------------------------------------------------

# A tree cell is a clock buffer or a clock gate, entered at A or CLK. A level
# can end the walk below its trunk by naming its top cells in
# tree_root_pattern.
proc tree_input {inst} {
    global tree_root_pattern
    if {[info exists tree_root_pattern] && [string match $tree_root_pattern [$inst getName]]} { return "" }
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

# ---------------------------------------------------------------- tree measure
# Late arrival of each register, and for each tree cell its depth from the
# top, the registers below it and those that it drives itself, its child
# cells, and its earliest and latest register. The walk also ends at a cell
# named in roots, which still counts as a node. Returns the cells from the
# top down.
proc measure_tree {sinks {roots {}}} {
    global arrival node_depth node_sinks node_direct_sinks node_children node_earliest node_latest
    foreach table {arrival node_depth node_sinks node_direct_sinks node_children node_earliest node_latest} {
        set $table [dict create]
    }
    foreach name $sinks {
        set pin [get_pins $name]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late]} continue
        dict set arrival $name $late

        set path {}
        set iterm [sta::sta_to_db_pin $pin]
        while {[set inst [tree_driver $iterm]] ne ""} {
            set path [linsert $path 0 [$inst getName]]
            if {[$inst getName] in $roots} break
            set iterm [tree_input $inst]
            if {$iterm eq ""} break
        }
        if {![llength $path]} continue

        set depth 0
        set parent ""
        foreach node $path {
            dict lappend node_sinks $node $name
            dict set node_depth $node [incr depth]
            if {$parent ne ""} { dict set node_children $parent $node 1 }
            if {![dict exists $node_earliest $node] || $late < [dict get $node_earliest $node]} {
                dict set node_earliest $node $late
            }
            if {![dict exists $node_latest $node] || $late > [dict get $node_latest $node]} {
                dict set node_latest $node $late
            }
            set parent $node
        }
        dict lappend node_direct_sinks [lindex $path end] $name
    }
    return [lsort -stride 2 -index 1 -integer $node_depth]
}

# ---------------------------------------------------------------- tree cell sizes
# Worst slew at the loads of a tree cell, over the corners loaded
proc load_slew {name} {
    set worst 0.0
    set net [get_nets -of_objects [get_pins $name/X]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A tree cell whose loads see more than the aim takes the next larger size
# until they meet it, or the largest. The tree's cells stand fixed, so the
# resized ones are legalized alone and fixed again where they land. Returns
# the cells resized.
proc upsize_slow_tree_cells {sizes aim} {
    set block [ord::get_db_block]
    set resized {}
    foreach cell [get_cells clkbuf_*] {
        set name [get_full_name $cell]
        set index [lsearch -exact $sizes [get_property $cell ref_name]]
        if {$index < 0 || [load_slew $name] <= $aim} continue
        foreach size [lrange $sizes [expr {$index + 1}] end] {
            replace_cell $name $size
            if {[load_slew $name] <= $aim} break
        }
        lappend resized $name
    }
    if {[llength $resized]} {
        set status [dict create]
        foreach name $resized {
            set inst [$block findInst $name]
            dict set status $name [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
        }
        detailed_placement
        dict for {name placement} $status { [$block findInst $name] setPlacementStatus $placement }
    }
    return $resized
}
