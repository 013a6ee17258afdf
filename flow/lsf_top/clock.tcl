# ----------------------------------------------------------------------------
# clock.tcl : top clock trees and timing repair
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
    -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_max_slew

# ---------------------------------------------------------------- propagated timing
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- partition clock pins
# The tree balances a partition's clock pin against the latest flop of its
# timing model, which leaves the partition's flops on average early by about
# half of its own skew. Each pin therefore gets buffers until the mean of its
# flops (pin arrival plus the mean insertion written beside the model) lies
# within the tolerance of the top's own mean. No buffer is added once any
# corner is late by the tolerance, because each buffer moves the slow corner
# about twice as far as the fast one. The buffer at the pin drives the
# partition's clock input, and any further stage is a smaller delay buffer
# ahead of it, since it drives that one input alone.
set partition_tolerance 0.05
set partition_stages    5

# Routed wires put the top's flops 0.23 ns later than the placement estimate
# at the slow corner, against the partition flops, and left the fast corner
# where it was (run clock-4, the offset went from -0.01 to -0.25 ns). The aim
# allows for that shift, so the offsets count from the routed arrival.
set partition_route_shift {slow 0.23 fast 0.0}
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
    global corners partition_insertion top_arrival partition_route_shift
    set offsets {}
    foreach name $corners {
        with_output_to_variable text { report_arrival -scene $name -digits 4 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no clk arrival at [get_full_name $pin] in corner $name"
        }
        set mean [expr {($early + $late) / 2.0 + [dict get $partition_insertion $name]}]
        set shift [expr {[dict exists $partition_route_shift $name] ? [dict get $partition_route_shift $name] : 0.0}]
        lappend offsets [expr {$mean - [dict get $top_arrival $name] - $shift}]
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
    set load $pin
    set cell $clock_root_buffer
    set stages {}
    for {set stage 1} {$stage <= $partition_stages} {incr stage} {
        if {[tcl::mathfunc::min {*}$offsets] >= -$partition_tolerance} break
        if {[tcl::mathfunc::max {*}$offsets] >= $partition_tolerance} break
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        lappend stages $buffer
        set load [get_pins [get_full_name $buffer]/A]
        set cell $clock_delay_buffer
        estimate_parasitics -placement
        set offsets [partition_offsets $pin]
        puts $stream [format "%-8s %6d  %s" $name $stage [lmap offset $offsets { format %+.3f $offset }]]
    }
    foreach buffer $stages { set_dont_touch $buffer }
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
