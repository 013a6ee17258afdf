# ----------------------------------------------------------------------------
# clock.tcl : leaf buffers for the new register groups
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_4_buffer
read_start_cells
set block [ord::get_db_block]
set before [new_cells]

# ---------------------------------------------------------------- sinks
# The free-running sinks are those that the patch left unclocked. The gated
# sinks hang on the new gate's output.
set free {}
set stream [open $reports/7_1_patch.clocks]
foreach line [split [string trim [read $stream]] "\n"] {
    set split [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
    lappend free [$inst findITerm [string range $line [expr {$split + 1}] end]]
}
close $stream

set gate [$block findInst $sat_gate]
set gated_net [[$gate findITerm GCLK] getNet]
set gated [net_loads $gated_net]
set gate_pins [lmap iterm $free { if {[$iterm getInst] ne $gate} continue; set iterm }]
set free [lmap iterm $free { if {[$iterm getInst] eq $gate} continue; set iterm }]

# ---------------------------------------------------------------- clusters
# Each sink starts as a cluster of its own, and the two clusters whose union
# has the smallest diameter are joined while the union keeps within the
# leaf fanout and the leaf span.
proc diameter {sinks} {
    set xs [lmap sink $sinks { lindex [pin_location $sink] 0 }]
    set ys [lmap sink $sinks { lindex [pin_location $sink] 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {hypot($dx, $dy)}
}

proc clusters {sinks} {
    global leaf_fanout leaf_span
    set found [lmap sink $sinks { list $sink }]
    while {1} {
        set best {}
        set best_size 0
        for {set i 0} {$i < [llength $found]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $found]} {incr j} {
                set union [concat [lindex $found $i] [lindex $found $j]]
                if {[llength $union] > $leaf_fanout} continue
                set size [diameter $union]
                if {$size > [ord::microns_to_dbu $leaf_span]} continue
                if {$best eq "" || $size < $best_size} {
                    set best [list $i $j]
                    set best_size $size
                }
            }
        }
        if {$best eq ""} break
        lassign $best i j
        set union [concat [lindex $found $i] [lindex $found $j]]
        set found [lreplace [lreplace $found $j $j] $i $i $union]
    }
    return $found
}

# ---------------------------------------------------------------- branches
# A new free-running leaf hangs on a branch of the clk tree that no gate
# lies ahead of and that drives only buffers, with free fanout. Among those
# the branches one level above the deepest leaves come first, so that the
# new leaf is as deep as most of the top's leaves, and then the nearest.
set branches {}
set leaf_depths {}
foreach entry [tree_nets [$block findNet clk]] {
    lassign $entry net depth
    set loads [net_loads $net]
    set kinds [lsort -unique [lmap iterm $loads { string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName] }]]
    if {$kinds eq "1" && [net_driver $net] ne ""} {
        lappend branches [list $net $depth]
    } elseif {"0" in $kinds} {
        dict incr leaf_depths $depth
    }
}
set leaf_depth [lindex [lsort -integer -decreasing -index 1 [lmap {depth count} $leaf_depths { list $depth $count }]] 0 0]
puts "clock: [llength $branches] branches of clk ahead of any gate, most leaves at depth $leaf_depth"

proc pick_branch {point} {
    global branches leaf_depth leaf_fanout
    set level [lmap entry $branches { if {[lindex $entry 1] != $leaf_depth - 1} continue; lindex $entry 0 }]
    set net [nearest_free $level $point $leaf_fanout]
    if {$net eq ""} { set net [nearest_free [lmap entry $branches { lindex $entry 0 }] $point $leaf_fanout] }
    if {$net eq ""} { error "clock: no branch of clk has free fanout" }
    return $net
}

# ---------------------------------------------------------------- gate
# The new gate takes its clock where the gates of its own unit take theirs,
# on the ungated net with free fanout nearest to it, so that its flops, one
# leaf below it, arrive with the unit's other gated registers. On a leaf of
# its own it put them 0.33 ns after the top's latest flop (run eco-1).
set tree [lmap entry [tree_nets [$block findNet clk]] { lindex $entry 0 }]
set unit [lindex [split $sat_gate .] 0]
set sibling_nets {}
foreach inst [$block getInsts] {
    if {$inst eq $gate || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    if {![string match $unit.* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net in $tree && $net ni $sibling_nets} { lappend sibling_nets $net }
}
set gate_net [nearest_free $sibling_nets [pin_location [lindex $gate_pins 0]] $leaf_fanout]
if {$gate_net eq ""} { error "clock: no clock net of the $unit gates has free fanout" }
connect_pin_to [lindex $gate_pins 0] $gate_net

# ---------------------------------------------------------------- leaves
set clock_rule [$block findNonDefaultRule $clock_branch_rule]
$gated_net setSigType CLOCK
$gated_net setNonDefaultRule $clock_rule

set stream [open $reports/7_5_clock.leaves w]
puts $stream [format "%-22s %-8s %6s  %s" leaf group sinks input]
set index 0
foreach group {free gated} sinks [list $free $gated] {
    foreach members [clusters $sinks] {
        set point [centroid $members]
        set input [expr {$group eq "free" ? [pick_branch $point] : $gated_net}]
        set name eco_clknet_leaf_[incr index]
        set buffer [add_buffer eco_clkbuf_leaf_$index $name $leaf_buffer $input $members $point]
        [$block findNet $name] setSigType CLOCK
        puts $stream [format "%-22s %-8s %6d  %s (%d loads)" $name $group [llength $members] [$input getName] \
            [llength [net_loads $input]]]
    }
}
puts $stream [format "%-22s %-8s %6d  %s (%d loads)" [$gate getName] gate 1 [$gate_net getName] \
    [llength [net_loads $gate_net]]]
close $stream
puts "clock: $index leaf buffers, the gate on [$gate_net getName]"

# ---------------------------------------------------------------- legalization
set added [lmap inst [new_cells] { if {$inst in $before} continue; set inst }]
clear_fill $added $fill_margin
legalize
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
save_stage 7_5_clock
report_stage 7_5_clock
report_new_cells 7_5_clock
