# ----------------------------------------------------------------------------
# clock.tcl : top clock trunk, local trees and timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 4_place
set_routing_layers -signal $min_layer-$max_layer

set block [ord::get_db_block]
set db    [ord::get_db]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Buffer centred on {x y}, driven by a net, driving a new clock net. The
# buffer takes the net's name with a suffix, since a netlist cannot give a
# cell and a wire one name.
proc add_clock_buffer {name master x y input {suffix _buffer}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name$suffix]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] \
                      [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    return $net
}

# ---------------------------------------------------------------- clock sinks
# Every load of the clk port is taken off it. The partition clock pins hang on
# the trunk, the rest on the local trees.
set clock_port_net [[$block findBTerm clk] getNet]
set partition_pins {}
set local_sinks {}
foreach iterm [$clock_port_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster $part_master]} {
        lappend partition_pins $iterm
    } else {
        lappend local_sinks $iterm
    }
    $iterm disconnect
}

# ---------------------------------------------------------------- clock gates
# Placement leaves some gates far from their registers (a link transmitter
# entry gate 800 um west of its 69 flops), which makes the tree behind it
# deep and late. Each gate is moved to the middle of its registers.
foreach iterm $local_sinks {
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
}
detailed_placement

# ---------------------------------------------------------------- trunk geometry
# The four partition clock pins face each other across the spine, and the
# trunk runs along the spine's middle line between them.
set north_pins {}
set south_pins {}
set pin_xs {}
set pin_ys {}
foreach iterm $partition_pins {
    lassign [pin_center $iterm] x y
    lappend pin_xs $x
    lappend pin_ys $y
}
set spine_middle [expr {([tcl::mathfunc::max {*}$pin_ys] + [tcl::mathfunc::min {*}$pin_ys]) / 2}]
set trunk_center [mean $pin_xs]
foreach iterm $partition_pins x $pin_xs y $pin_ys {
    set side [expr {$x < $trunk_center ? "west" : "east"}]
    dict lappend arm_pins $side $iterm
    dict lappend arm_xs $side $x
}
lassign [pin_center [$block findBTerm clk]] port_x port_y
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
puts [format "trunk: spine middle %.2f um, center %.2f um, port at %.2f um" $spine_middle $trunk_center $port_y]

# ---------------------------------------------------------------- feed
# From the port to the spine's center with no load on the way, in equal
# sections no longer than the trunk spacing.
set trunk_cells {}
set first_x [expr {$core_west + $trunk_port_offset}]
set sections [expr {int(ceil(($trunk_center - $first_x) / $trunk_spacing))}]
set net [add_clock_buffer clock_feed_0 $trunk_buffer $first_x $port_y $clock_port_net]
for {set index 1} {$index <= $sections} {incr index} {
    set x [expr {$first_x + $index * ($trunk_center - $first_x) / $sections}]
    set net [add_clock_buffer clock_feed_$index $trunk_buffer $x $spine_middle $net]
}
set center_net $net

# ---------------------------------------------------------------- arms
# One arm to each side, of equal length and sections. Its last buffer lies
# midway between a north and a south pin and drives both.
set arm_length [expr {max($trunk_center - [mean [dict get $arm_xs west]], [mean [dict get $arm_xs east]] - $trunk_center)}]
set arm_sections [expr {int(ceil($arm_length / $trunk_spacing))}]
set tap_nodes [list [list center $trunk_center $center_net]]
foreach side {west east} {
    set end_x [mean [dict get $arm_xs $side]]
    set net $center_net
    for {set index 1} {$index <= $arm_sections} {incr index} {
        set x [expr {$trunk_center + $index * ($end_x - $trunk_center) / $arm_sections}]
        set master [expr {$index == $arm_sections ? $trunk_end_buffer : $trunk_buffer}]
        set net [add_clock_buffer clock_${side}_$index $master $x $spine_middle $net]
        lappend tap_nodes [list ${side}_$index $x $net]
    }
    foreach iterm [dict get $arm_pins $side] {
        $iterm connect $net
    }
}
set trunk_nets [lmap inst $trunk_cells { [[$inst findITerm X] getNet] getName }]

# ---------------------------------------------------------------- local tree sinks
# Each register, gate and table clock pin joins the tap of the trunk node
# nearest in x. A gate brings the registers behind it.
proc nearest_node {x} {
    global tap_nodes
    set best ""
    foreach node $tap_nodes {
        set distance [expr {abs([lindex $node 1] - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $node 0]
            set best_distance $distance
        }
    }
    return $best
}

proc gated_net {inst} {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} { return "" }
    return [$output getNet]
}

set tap_sinks [dict create]
foreach iterm $local_sinks {
    lassign [pin_center $iterm] x y
    dict lappend tap_sinks [nearest_node $x] $iterm
}

# Registers behind a tap, through any depth of gates, by clock pin name
proc registers_below {iterms} {
    set names {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set net [gated_net $inst]
        if {$net eq ""} {
            lappend names [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT"} { lappend loads $load }
        }
        lappend names {*}[registers_below $loads]
    }
    return $names
}

proc gated_nets_below {net} {
    set names {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
        set output [gated_net $inst]
        if {$output eq "" || $output eq $net} continue
        lappend names [$output getName] {*}[gated_nets_below $output]
    }
    return $names
}

# ---------------------------------------------------------------- taps
# A tap root sits at its trunk node, so that the trunk nets carry their taps
# next to their drivers, and drives the local tree. Its delay buffers go
# ahead of it.
set tap_roots [dict create]
set tap_registers [dict create]
set tree_nets {}
foreach node $tap_nodes {
    lassign $node name node_x node_net
    if {![dict exists $tap_sinks $name]} continue
    set sinks [dict get $tap_sinks $name]
    set net [add_clock_buffer clock_tap_$name $clock_root_buffer $node_x $spine_middle $node_net _root]
    set direct_sinks {}
    foreach iterm $sinks {
        if {[gated_net [$iterm getInst]] eq ""} {
            lappend direct_sinks $iterm
        } else {
            $iterm connect $net
        }
    }
    dict set tap_roots $name clock_tap_${name}_root
    dict set tap_registers $name [registers_below $sinks]
    lappend tree_nets [$net getName] {*}[gated_nets_below $net]

    # The registers and tables that no gate drives arrive a tree's depth
    # before the gated ones, and got a delay chain on every leaf (315 buffers
    # for 180 pins in run clock-top-2). They share one root buffer of their
    # own, so that the balance delays them by one chain ahead of it.
    if {[llength $direct_sinks]} {
        set xs {}
        set ys {}
        foreach iterm $direct_sinks {
            lassign [pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set direct_net [add_clock_buffer clock_tap_${name}_direct $clock_root_buffer [mean $xs] [mean $ys] $net]
        foreach iterm $direct_sinks {
            $iterm connect $direct_net
        }
        lappend tree_nets [$direct_net getName]
    }
    puts [format "tap %-8s %4d sinks, %5d registers" $name [llength $sinks] [llength [dict get $tap_registers $name]]]
}
set test_net [[$block findBTerm tck] getNet]
lappend tree_nets [$test_net getName] {*}[gated_nets_below $test_net]

detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- local trees
# The trunk and the taps stay as built, and the tree builder works below each
# tap root and gate. Every leaf cluster stays within the kit's fanout limit of 8.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_slew $clock_max_slew

# ---------------------------------------------------------------- propagated timing
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- trial route
# The local trees are aimed and balanced on a trial global route, which the
# routed trunk and trees follow more closely than placement estimates.
source $env(FLOW_DIR)/common/route.tcl
source $env(FLOW_DIR)/common/tree.tcl
use_kit_vias
keep_trunk_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_report_file $reports/5_cts.congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------- tree cell sizes
# The tree builder sizes its cells with margin on the slew aim. Each tree
# cell, leaves first and roots last, takes the smallest size that keeps
# every load within the aim at the slow corner, because a sg13g2_buf_4 takes
# about twice the energy of a sg13g2_buf_2 an edge and the leaves toggle
# with every enabled cycle.

set tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_cells {}
foreach cell [get_cells clkbuf_*] {
    set name [get_full_name $cell]
    set level [expr {[regexp {^clkbuf_(\d+)_} $name -> depth] ? $depth : 99}]
    lappend tree_cells [list $name $level]
}
foreach node [dict keys $tap_roots] {
    foreach name [list clock_tap_${node}_direct_buffer clock_tap_${node}_root] {
        if {[$block findInst $name] ne "NULL"} { lappend tree_cells [list $name -1] }
    }
}
set resized [dict create]
foreach entry [lsort -integer -decreasing -index 1 $tree_cells] {
    set name [lindex $entry 0]
    set original [get_property [get_cells $name] ref_name]
    if {$original ni $tree_sizes || [load_slew $name] > $clock_max_slew} continue
    foreach size $tree_sizes {
        if {$size eq $original} break
        replace_cell $name $size
        if {[load_slew $name] <= $clock_max_slew} {
            dict incr resized "$original $size"
            break
        }
        replace_cell $name $original
    }
}
puts "tree cells resized: $resized"

# ---------------------------------------------------------------- aim
# The partitions' flops arrive at their pin's arrival plus the mean insertion
# written beside each timing view, and the top's registers are aimed at that.
# The stub slew's share is left to the balance on the routed wires, where
# the pin slews are extracted.
source $env(FLOW_DIR)/common/targets.tcl

# ---------------------------------------------------------------- tree walk
# The walk up from a register ends at its tap root.

# The ceiling is judged with a step a quarter longer, since a buffer ahead of
# a heavy branch delays it more than the mean step.
proc delay_count {early late floor ceiling} {
    global balance_step
    set needed [expr {int(ceil(($floor - $early) / $balance_step - 0.5))}]
    set allowed [expr {int(floor(($ceiling - $late) / (1.25 * $balance_step)))}]
    expr {min($needed, $allowed)}
}

# Delay buffers for a branch, from its tap root down: as many as lift its
# earliest register to the floor, but never its latest past the ceiling.
# Registers that a tree cell drives beside other branches share one chain of
# their own.
proc plan_delays {node shift floor ceiling} {
    global plan node_children node_earliest node_latest node_direct_sinks arrival balance_step
    set count [delay_count [expr {[dict get $node_earliest $node] + $shift}] \
        [expr {[dict get $node_latest $node] + $shift}] $floor $ceiling]
    if {$count > 0} {
        lappend plan [list $node] $count
        set shift [expr {$shift + $count * $balance_step}]
    }
    if {[dict exists $node_children $node]} {
        foreach child [dict keys [dict get $node_children $node]] {
            plan_delays $child $shift $floor $ceiling
        }
    }
    if {![dict exists $node_children $node] || ![dict exists $node_direct_sinks $node]} return
    set sinks [dict get $node_direct_sinks $node]
    set arrivals [lmap name $sinks { dict get $arrival $name }]
    set extra [delay_count [expr {[tcl::mathfunc::min {*}$arrivals] + $shift}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] + $shift}] $floor $ceiling]
    if {$extra > 0} {
        lappend plan [list $node $sinks] $extra
    }
}

# A chain of delay buffers ahead of a tree cell, or ahead of some of the
# registers that it drives. A buffer that drives one input is a
# sg13g2_buf_1, which delays by about 0.1 ns at the slow corner for a third
# of the power of a sg13g2_buf_4.
set chain_buffer sg13g2_buf_1

proc insert_delays {target count} {
    global clock_delay_buffer chain_buffer
    lassign $target node sinks
    if {[llength $sinks]} {
        set loads [lmap name $sinks { get_pins $name }]
        set iterm [sta::sta_to_db_pin [lindex $loads 0]]
        set name [string map {. _ [ _ ] _ \\ {}} $node]_sinks_delay
    } else {
        set iterm [tree_input [[ord::get_db_block] findInst $node]]
        set loads [list [sta::db_to_sta_pin $iterm]]
        set name [string map {. _ [ _ ] _ \\ {}} $node]_delay
    }
    set location [pin_center $iterm]
    set buffers {}
    for {set index 0} {$index < $count} {incr index} {
        set master [expr {[llength $loads] > 1 ? $clock_delay_buffer : $chain_buffer}]
        set buffer [insert_buffer -buffer_cell $master -load_pins $loads \
            -location $location -buffer_name $name -net_name ${name}_net]
        lappend buffers [get_full_name $buffer]
        set loads [list [get_pins [get_full_name $buffer]/A]]
    }
    return $buffers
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

# ---------------------------------------------------------------- tap depth and balance
# Each tap root and each branch below it gets delay buffers at its input
# until its registers lie in a band of the aimed spread at the slow corner.
# The band is centred so that a common shift would leave the slow and the
# fast offset from the partitions' flops equal and opposite, with the delay
# ratio of the corners given by the first guess of the step. Late arrivals
# are balanced, and the band is moved by their ratio to the midpoints. The
# first round fills the tap chains one buffer short, since their step is
# not known yet.
set balance_sinks [concat {*}[dict values $tap_registers]]
set balance_pins [lmap name $balance_sinks { get_pins $name }]
set stream [open $reports/5_cts.balance w]
puts $stream [format "%-6s %8s %8s %8s %8s %8s  %s" round buffers earliest latest step aim "offset by corner ($corners), ns"]
set balance_step [dict get $clock_tap_step slow]
set inserted {}
set inserted_all {}
for {set round 0} {1} {incr round} {
    measure_tree $balance_sinks [dict values $tap_roots]
    set late_values [dict values $arrival]
    set latest [tcl::mathfunc::max {*}$late_values]
    set earliest [tcl::mathfunc::min {*}$late_values]
    set middles [mean_arrival $balance_pins]
    set offsets [lmap middle $middles target [partition_targets 0] { expr {$middle - $target} }]
    lassign $offsets slow_offset fast_offset
    set ratio [expr {[dict get $clock_tap_step fast] / [dict get $clock_tap_step slow]}]
    set aimed_offset [expr {($ratio * $slow_offset - $fast_offset) / (1.0 + $ratio) + $clock_aim_bias}]
    set aim [expr {([lindex $middles 0] - $slow_offset + $aimed_offset) * [mean $late_values] / [lindex $middles 0]}]
    if {[llength $inserted]} { set balance_step [measured_step $inserted] }
    puts $stream [format "%-6d %8d %8.3f %8.3f %8.3f %8.3f  %s" $round [llength $inserted_all] $earliest $latest \
        $balance_step $aim [lmap offset $offsets { format %+.3f $offset }]]
    if {$round == $clock_balance_rounds} break

    set plan {}
    dict for {name root} $tap_roots {
        if {![dict exists $node_earliest $root]} continue
        set floor [expr {$aim - $clock_balance_spread / 2}]
        set ceiling [expr {$aim + $clock_balance_spread / 2}]
        if {$round > 0} {
            plan_delays $root 0.0 $floor $ceiling
            continue
        }
        set count [expr {[delay_count [dict get $node_earliest $root] [dict get $node_latest $root] $floor $ceiling] - 1}]
        if {$count > 0} { lappend plan [list $root] $count }
    }
    if {![llength $plan]} break

    global_route -start_incremental
    set inserted {}
    foreach {target count} $plan {
        lappend inserted {*}[insert_delays $target $count]
    }
    lappend inserted_all {*}$inserted
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
close $stream
foreach name $inserted_all { set_dont_touch [get_cells $name] }
foreach inst $trunk_cells { set_dont_touch [get_cells [$inst getName]] }
foreach name $trunk_nets { set_dont_touch [get_nets $name] }
detailed_placement

# ---------------------------------------------------------------- partition pins
set stream [open $reports/5_cts.partitions w]
puts $stream [format "%-8s  %s" pin "arrival by corner ($corners), ns"]
foreach iterm $partition_pins {
    set pin [sta::db_to_sta_pin $iterm]
    puts $stream [format "%-8s  %s" [get_full_name $pin] [lmap value [mean_arrival [list $pin]] { format %.3f $value }]]
}
close $stream

# ---------------------------------------------------------------- repair
# Hold repair delays only the ends that miss the margin.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold $hold_margin 0
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
save_stage 5_cts
report_stage 5_cts
tee -quiet -file $reports/5_cts.skew {report_clock_skew}
