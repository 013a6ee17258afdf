# ----------------------------------------------------------------------------
# balance.tcl : top registers balanced on the partitions' flops
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/common/balance.tcl
source $env(FLOW_DIR)/common/targets.tcl

# Window of late arrivals at the slow corner, from below and above the
# partitions' mean flop. It reaches further above, because a few branches
# behind long clock gate outputs stay late whatever their delay buffers.
set clock_balance_window {0.025 0.045}

# ---------------------------------------------------------------- tree walk
# The walk up from a register ends at its tap root, because the trunk above
# also drives the partition pins and must not be delayed.
set tree_root_pattern clock_tap_*_root

# ---------------------------------------------------------------- fine steps
# Delay buffers are resized where that brings their branch closer to the
# window. A size step moves a branch by 0.01 to 0.04 ns and leaves the nets
# as they are routed, so it also serves after routing. The tree builder's
# cells on a late branch may be made larger, because the deepest gated
# trees arrive after the window and no delay buffer makes a branch earlier.
set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc trim_by_sizes {sinks low high} {
    global trim_sizes
    set order [measure_tree $sinks]
    set block [ord::get_db_block]
    set changed {}
    set removed {}
    foreach {node depth} $order {
        set tree_cell [expr {[string match clkbuf_* $node] && ![string match *_delay* $node] && ![string match *_balance* $node]}]
        if {!$tree_cell && ![string match *_delay* $node] && ![string match *_balance* $node]} continue
        set original [[[$block findInst $node] getMaster] getName]
        if {$original ni $trim_sizes} continue
        lassign [branch_ends $node] early_name late_name
        set late [sink_arrival $late_name]
        set miss [window_miss [sink_arrival $early_name] $late $low $high]
        if {$miss == 0.0} continue

        set best [list $original $miss]
        foreach size $trim_sizes {
            if {$size eq $original} continue
            if {$tree_cell && [lsearch $trim_sizes $size] < [lsearch $trim_sizes $original]} continue
            replace_cell $node $size
            set new_miss [window_miss [sink_arrival $early_name] [sink_arrival $late_name] $low $high]
            if {$new_miss < [lindex $best 1] - 0.002} { set best [list $size $new_miss] }
        }
        replace_cell $node [lindex $best 0]

        # A branch still late loses the buffer where its measured delay
        # brings the branch closer to the window and none of it below.
        set net [get_nets -of_objects [get_pins $node/X]]
        set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
        set step [expr {[get_property $load arrival_max_rise] - [get_property [get_pins $node/A] arrival_max_rise]}]
        set early [sink_arrival $early_name]
        set now_late [sink_arrival $late_name]
        if {!$tree_cell && $now_late > $high && $early - $step >= $low
                && [window_miss [expr {$early - $step}] [expr {$now_late - $step}] $low $high] < [lindex $best 1] - 0.01} {
            remove_buffers $node
            lappend removed $node
            shift_branch $node [expr {[sink_arrival $late_name] - $late}]
            continue
        }
        if {[lindex $best 0] eq $original} continue
        lappend changed $node
        shift_branch $node [expr {[sink_arrival $late_name] - $late}]
    }
    return [list $changed $removed]
}

# ---------------------------------------------------------------- balance
# The partitions' clk pins count as registers of the views and are left out.
# The window lies around the partitions' mean flop at the slow corner, and
# is set in late arrivals, which the balance reads, scaled from midpoints by
# their measured ratio. Early branches get delay buffers, and then the delay
# buffers are resized, on the routed stage's extraction and again on the
# repaired stage's.
proc balance_routed_tree {{stage 6_3_eco}} {
    global reports clock_balance_window corners
    set ::balance_notes {}
    set sinks {}
    foreach name [balance_sinks] {
        if {![get_property [get_property [get_pins $name] instance] is_macro]} { lappend sinks $name }
    }
    set pins [lmap name $sinks { get_pins $name }]
    set targets [partition_targets]
    set before [mean_arrival $pins]
    lassign [sink_range $sinks] earliest latest
    set late_mean [expr {[tcl::mathop::+ {*}[lmap name $sinks { sink_arrival $name }]] / [llength $sinks]}]
    set aim [expr {[lindex $targets 0] * $late_mean / [lindex $before 0]}]
    set low [expr {$aim - [lindex $clock_balance_window 0]}]
    set high [expr {$aim + [lindex $clock_balance_window 1]}]

    # The tree's delay buffers are held from repair, and are released here
    # so that they can be resized or get a buffer ahead of them.
    set block [ord::get_db_block]
    set held {}
    measure_tree $sinks
    foreach node [dict keys $::node_depth] {
        set inst [$block findInst $node]
        if {[$inst isDoNotTouch] && ![string match clock_tap_*_root $node]} {
            $inst setDoNotTouch 0
            lappend held $node
        }
    }
    set buffers [balance_by_buffers $sinks $low $high]
    lassign [trim_by_sizes $sinks $low $high] resized removed
    foreach node $held {
        set inst [$block findInst $node]
        if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
    }
    set buffers [lmap name $buffers { expr {$name in $removed ? [continue] : $name} }]
    foreach name $buffers { set_dont_touch [get_cells $name] }
    set after [mean_arrival $pins]

    set stream [open $reports/$stage.balance w]
    puts $stream [join $::balance_notes \n]
    puts $stream [format "window   %8.3f %8.3f  late, %d flops" $low $high [llength $sinks]]
    puts $stream [format "%-8s %8s %8s %8s  %s" "" earliest latest spread "mean offset by corner ($corners)"]
    foreach label {before after} means [list $before $after] {
        if {$label eq "after"} { lassign [sink_range $sinks] earliest latest }
        set offsets [lmap mean $means target $targets { format %+.3f [expr {$mean - $target}] }]
        puts $stream [format "%-8s %8.3f %8.3f %8.3f  %s" $label $earliest $latest [expr {$latest - $earliest}] $offsets]
    }
    foreach label {buffers resized} names [list $buffers $resized] {
        set sizes [dict create]
        foreach name $names { dict incr sizes [get_property [get_cells $name] ref_name] }
        puts $stream "$label [llength $names] $sizes"
    }
    puts $stream "removed [llength $removed]"
    close $stream
}
