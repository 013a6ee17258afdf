# ----------------------------------------------------------------------------
# setup.tcl : settings and edits of the top's ECO
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/lsf_top/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

# ---------------------------------------------------------------- placement
# New cells are drawn to their pins over nets of at most 16 pins, so that
# the reset, scan enable and clock trees do not pull them.
set place_rounds        20
set place_net_pins      16
set place_quiet_pins    {SCD SCE RESET_B}
set fill_margin         10.0

# ---------------------------------------------------------------- buffers
# The new nets are timed on estimates until they are routed, so setup is
# repaired with some margin in hand.
set placed_setup_margin 0.2

# ---------------------------------------------------------------- clock
set sat_gate            u_config.u_sat_gate.u_gate
set leaf_fanout         8
set leaf_span           120.0
set leaf_buffer         sg13g2_buf_4
set clock_branch_rule   CTS_NDR_0

# ---------------------------------------------------------------- scan
set eco_chains          $scan_chains
set chain_limit         2500

# ---------------------------------------------------------------- repair on extracted wires
# The top's own margins and hold repair of release 1.1
set routed_setup_margin 0.05
set routed_hold_margin  0.05
set routed_load_margin  15
set routed_hold_padding 0
set antenna_rounds      3

# ---------------------------------------------------------------- hold repair
# As in the released repair on extracted wires, a router that also pads
# ends which meet the margin redefines this procedure in its hook.
proc repair_hold {margin padding} {
    repair_timing -hold -hold_margin $margin
}
if {[info exists env(LAYOUT_HOOK)]} {
    source $env(LAYOUT_HOOK)
}

# ---------------------------------------------------------------- start cells
# The start database's cells, written by the patch stage before its edits,
# with the placement status that each had.
set start_list $build/start.cells

proc write_start_cells {} {
    global start_list
    set stream [open $start_list w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $stream "[$inst getName]\t[[$inst getMaster] getName]\t[$inst getPlacementStatus]"
    }
    close $stream
}

proc read_start_cells {} {
    global start_list start_status
    set start_status [dict create]
    set stream [open $start_list]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        lassign [split $line "\t"] name master status
        dict set start_status $name $status
    }
    close $stream
}

proc is_start {inst} {
    global start_status
    dict exists $start_status [$inst getName]
}

proc is_fill {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc new_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[is_start $inst]} continue
        set inst
    }
}

# Every start cell is locked while new cells are legalized, then given back
# its own status, so that only new cells move.
proc legalize {} {
    global start_status
    set block [ord::get_db_block]
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}

# ---------------------------------------------------------------- fill
# Fill goes only where a new cell is to be placed, within the margin. Fill
# cells are binned by 20 um squares to find them.
proc clear_fill {insts margin} {
    set margin [ord::microns_to_dbu $margin]
    set bin [ord::microns_to_dbu 20.0]
    set bins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} continue
        lassign [$inst getLocation] x y
        dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $inst
    }

    set removed 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins [list $bx $by]]} continue
                set kept {}
                foreach fill [dict get $bins [list $bx $by]] {
                    set fill_box [$fill getBBox]
                    if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 && [$fill_box yMin] < $y1} {
                        odb::dbInst_destroy $fill
                        incr removed
                    } else {
                        lappend kept $fill
                    }
                }
                dict set bins [list $bx $by] $kept
            }
        }
    }
    return $removed
}

# ---------------------------------------------------------------- nets
# A net whose pins change loses its wires, so that the router routes it
# again and keeps every other net.
proc touch_net {net} {
    if {$net eq "NULL"} return
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc connect_pin_to {iterm net} {
    touch_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch_net $net
}

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr count }
    }
    return $count
}

proc is_signal {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]}
}

# Input pins on a net, antenna diodes aside
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_master} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ---------------------------------------------------------------- trees
# Nets of a buffer tree below a net, each with its depth, through buffers
# alone, so that a clock tree stops at its gates.
proc tree_nets {root} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {[$output getNet] eq "NULL"} continue
            lappend found [list [$output getNet] [expr {$depth + 1}]]
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Net of a tree with free fanout whose driver lies nearest a point
proc nearest_free {nets point limit} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[llength [net_loads $net]] >= $limit} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set gap [distance [pin_location $driver] $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_location $iterm] px py
        incr x $px
        incr y $py
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# New buffer at a point, driving the given pins from the given net
proc add_buffer {name net_name master input loads point} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $net_name]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $output
    connect_pin_to [$buffer findITerm A] $input
    foreach iterm $loads { connect_pin_to $iterm $output }
    return $buffer
}

# ---------------------------------------------------------------- dont touch
# Repair may change new cells and nets whose pins changed, which have no
# wires until they are routed again, and buffer any net for hold. Start
# cells are never resized or removed, and clock nets are left to the clock
# stage. Cells and nets that the start kept untouched stay so afterwards.
# Start cells are also locked, because timing repair moves cells that are
# only untouchable.
proc protect_start {nets_too} {
    global protected start_status
    set protected {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_start $inst]} continue
        $inst setPlacementStatus LOCKED
        if {[is_fill $inst] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend protected $inst
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} continue
        if {[$net getSigType] eq "CLOCK" || ($nets_too && [is_signal $net] && [$net getWire] ne "NULL")} {
            $net setDoNotTouch 1
            lappend protected $net
        }
    }
}

proc release_start {} {
    global protected start_status
    foreach object $protected { $object setDoNotTouch 0 }
    set protected {}
    set block [ord::get_db_block]
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}

# ---------------------------------------------------------------- report
# Cells added since the start, by master, beside the stage's own report.
proc report_new_cells {name} {
    global reports
    set counts [dict create]
    foreach inst [new_cells] {
        if {[is_fill $inst]} continue
        dict incr counts [[$inst getMaster] getName]
    }
    set stream [open $reports/$name.new w]
    set total 0
    foreach master [lsort [dict keys $counts]] {
        puts $stream [format "%-24s %5d" $master [dict get $counts $master]]
        incr total [dict get $counts $master]
    }
    puts $stream [format "%-24s %5d" total $total]
    close $stream
    puts "$name: $total cells added since the start"
}
