# ----------------------------------------------------------------------------
# interface.tcl : macro and port registers found and placed
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- cell kinds
# Repeaters that repair may put on a register's net: input pin, output pin
set interface_repeaters {sg13g2_buf_* {A X} sg13g2_dlygate* {A X} sg13g2_inv_* {A Y}}
set interface_inputs    {A_ADDR A_DIN A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR A_BIST_DIN}
set interface_gated     {A_MEN A_BIST_MEN A_BIST_EN}
set interface_data      {A_DIN A_BIST_DIN A_DOUT}
set interface_gates     {sg13g2_and2_* sg13g2_nand2_* sg13g2_or2_* sg13g2_nor2_* sg13g2_nand2b_* sg13g2_nor2b_*}

proc repeater_pins {inst} {
    set name [[$inst getMaster] getName]
    foreach {pattern pins} $::interface_repeaters {
        if {[string match $pattern $name]} { return $pins }
    }
    return {}
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc is_register {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_*df* $name] && [$inst findITerm Q] ne "NULL"}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Whether a net comes from the named port through repeaters alone
proc from_port {net port} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set pins [repeater_pins [$driver getInst]]
        if {![llength $pins]} { return 0 }
        set net [[[$driver getInst] findITerm [lindex $pins 0]] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# ---------------------------------------------------------------- tracing
# Register that drives a net through repeaters and, on the enables, one
# two-input gate whose other input is test_mode. Empty where other logic lies
# between.
proc driving_register {net gate_allowed} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return [expr {[[$driver getMTerm] getName] eq "Q" ? $inst : {}}]
        }
        set pins [repeater_pins $inst]
        if {[llength $pins]} {
            set net [[$inst findITerm [lindex $pins 0]] getNet]
            continue
        }
        if {!$gate_allowed} { return {} }
        if {![matches_any [[$inst getMaster] getName] $::interface_gates]} { return {} }
        set others {}
        set test 0
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[from_port [$input getNet] test_mode]} { incr test } else { lappend others [$input getNet] }
        }
        if {$test != 1 || [llength $others] != 1} { return {} }
        set gate_allowed 0
        set net [lindex $others 0]
    }
    return {}
}

# Registers whose D input a net reaches through repeaters, and whether every
# load on the way is one
proc captured_registers {net} {
    set found {}
    set direct 1
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set pins [repeater_pins $inst]
            if {[llength $pins]} {
                lappend pending [[$inst findITerm [lindex $pins 1]] getNet]
            } elseif {[is_register $inst] && [[$load getMTerm] getName] eq "D"} {
                lappend found $inst
            } else {
                set direct 0
            }
        }
    }
    list [lsort -unique $found] $direct
}

# A pin that fans out to several registers is placed by its first one in
# name order, which stands for the single capture register of the pin.
proc capture_choice {net} {
    lassign [captured_registers $net] found direct
    if {!$direct || ![llength $found]} { return {} }
    set first [lindex [lsort -dictionary [lmap inst $found { $inst getName }]] 0]
    list [[ord::get_db_block] findInst $first] capture
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_served {name register kind owner point {data 1}} {
    upvar $name registers
    set owners {}
    set points {}
    if {[dict exists $registers $register]} {
        set owners [dict get $registers $register owners]
        set points [dict get $registers $register points]
        set data [expr {$data && [dict get $registers $register data]}]
    }
    dict set registers $register [dict create kind $kind owners [lsort -unique [concat $owners [list $owner]]] \
        points [concat $points [list $point]] data $data]
}

# Interface registers of every macro of the given masters: a dict from
# register name to its kind, macro and the points of the pins it serves.
# Pins that no register serves directly are counted in ::interface_loose.
proc macro_registers {masters} {
    set block [ord::get_db_block]
    set registers [dict create]
    set ::interface_loose [dict create]
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $masters} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} continue
            set pin [[$iterm getMTerm] getName]
            set bus [regsub {\[.*} $pin {}]
            if {$bus in $::interface_inputs} {
                set register [driving_register $net [expr {$bus in $::interface_gated}]]
                set kinds [expr {$register eq "" ? {} : [list $register launch]}]
            } elseif {$bus eq "A_DOUT"} {
                set kinds [capture_choice $net]
            } else {
                continue
            }
            if {![llength $kinds]} {
                dict incr ::interface_loose "[$macro getName] $bus"
                continue
            }
            foreach {register kind} $kinds {
                add_served registers [$register getName] $kind [$macro getName] [pin_point $iterm] \
                    [expr {$bus in $::interface_data}]
            }
        }
    }
    return $registers
}

# Registers that drive the output ports of the given patterns through
# repeaters, and those that the input ports feed directly
proc port_registers {input_patterns output_patterns} {
    set block [ord::get_db_block]
    set registers [dict create]
    set ::interface_loose [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set kinds {}
        set direction [$bterm getIoType]
        if {$direction eq "OUTPUT" && [matches_any $name $output_patterns]} {
            set register [driving_register $net 0]
            if {$register ne ""} { set kinds [list $register launch] }
        } elseif {$direction eq "INPUT" && [matches_any $name $input_patterns]} {
            set kinds [capture_choice $net]
        } else {
            continue
        }
        if {![llength $kinds]} {
            dict incr ::interface_loose "[regsub {\[.*} $name {}]"
            continue
        }
        foreach {register kind} $kinds {
            add_served registers [$register getName] $kind $name [port_point $bterm]
        }
    }
    return $registers
}

proc report_loose_pins {label} {
    set total 0
    dict for {pins count} $::interface_loose {
        puts [format "%s pins without an own register: %-60s %3d" $label $pins $count]
        incr total $count
    }
    puts "$label pins without an own register: $total"
}

# ---------------------------------------------------------------- placement
# Free spans of every row, less the cells that are already placed
proc row_spans {{keep {}}} {
    set block [ord::get_db_block]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth] {}]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
        if {[llength $keep] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} continue
        set box [$inst getBBox]
        set spans [occupy $spans [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    return $spans
}

proc occupy {spans x0 x1 y0 y1} {
    lmap span $spans {
        lassign $span left right bottom top orient site used
        if {$y0 < $top && $y1 > $bottom && $x0 < $right && $x1 > $left} {
            lset span 6 [lsort -integer -index 0 [concat $used [list [list $x0 $x1]]]]
        }
        set span
    }
}

# Nearest free place of a given width to a point, within the limit: row
# index, x and distance, or empty
proc nearest_slot {spans x y width limit} {
    set best {}
    set best_distance $limit
    set index -1
    foreach span $spans {
        incr index
        lassign $span left right bottom top orient site used
        set dy [expr {abs(($bottom + $top) / 2 - $y)}]
        if {$dy > $best_distance} continue
        set want [expr {$x - $width / 2}]
        set start $left
        foreach gap [concat $used [list [list $right $right]]] {
            lassign $gap end next
            set low [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
            set high [expr {$left + (($end - $width - $left) / $site) * $site}]
            if {$high >= $low} {
                set place [expr {min(max($left + (($want - $left) / $site) * $site, $low), $high)}]
                set distance [expr {abs($place + $width / 2 - $x) + $dy}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $index $place $distance]
                }
            }
            set start [expr {max($start, $next)}]
        }
    }
    return $best
}

# The pin with the least distance to the register's other pins
proc central_point {points} {
    set best {}
    foreach point $points {
        lassign $point x y
        set sum 0
        foreach other $points {
            incr sum [expr {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])}]
        }
        if {![llength $best] || $sum < [lindex $best 0]} { set best [list $sum $point] }
    }
    lindex $best 1
}

# Each register goes to the free site nearest the central one of its pins
# and is fixed there for global placement. Capture registers go first, since
# their read paths have the least time, then address and enable registers,
# whose pins lie close together, then the other launch registers. Within
# each group, registers with the most others within a third of the reach go
# first, so that the rest spread along the edge. Registers that find no
# site within the limit are left to the placer. Launch registers may be
# given a reach of their own.
proc place_interface_registers {registers limit_um {launch_um {}}} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set launch_limit [expr {$launch_um eq "" ? $limit : [ord::microns_to_dbu $launch_um]}]
    set spans [row_spans]
    set centres {}
    dict for {name info} $registers {
        lassign [central_point [dict get $info points]] x y
        lappend centres [list $name $x $y]
    }
    set order {}
    foreach item $centres {
        lassign $item name x y
        set crowd 0
        foreach other $centres {
            if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= $limit / 3} { incr crowd }
        }
        set info [dict get $registers $name]
        set group [expr {[dict get $info kind] eq "capture" ? 0 : [dict get $info data] ? 2 : 1}]
        lappend order [list $name $x $y $crowd $group]
    }
    set order [lsort -integer -decreasing -index 3 [lsort -integer -index 1 $order]]
    set placed {}
    set missed 0
    foreach item [lsort -integer -index 4 $order] {
        lassign $item name x y
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set reach [expr {[dict get $registers $name kind] eq "launch" ? $launch_limit : $limit}]
        set slot [nearest_slot $spans $x $y $width $reach]
        if {![llength $slot]} {
            puts "interface register left to the placer: $name"
            incr missed
            continue
        }
        lassign $slot index place distance
        lassign [lindex $spans $index] left right bottom top orient
        $inst setOrient $orient
        $inst setLocation $place $bottom
        $inst setPlacementStatus FIRM
        set spans [occupy $spans $place [expr {$place + $width}] $bottom [expr {$bottom + $height}]]
        lappend placed $inst
    }
    puts [format "interface registers: %d placed within reach, %d left to the placer" [llength $placed] $missed]
    return $placed
}

proc release_registers {insts} {
    foreach inst $insts { $inst setPlacementStatus PLACED }
}

# Repair and legalization after release can push a register past its reach.
# Such a register goes to the free site nearest the point at nine tenths of
# the reach on the line from its nearest pin, or failing that nearest the
# pin itself. Where other cells fill every site in reach, the register takes
# the place of some, and a legalization with the interface registers fixed
# moves them aside.
proc restore_interface_registers {registers limit_um {launch_um {}}} {
    set block [ord::get_db_block]
    set spans [row_spans]
    set own [row_spans $registers]
    set moved 0
    set taken 0
    set missed 0
    dict for {name info} $registers {
        set reach [expr {[dict get $info kind] eq "launch" && $launch_um ne "" ? $launch_um : $limit_um}]
        set limit [ord::microns_to_dbu $reach]
        set aim [expr {round(0.9 * $limit)}]
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest {}
        foreach point [dict get $info points] {
            lassign $point x y
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
        }
        lassign $nearest distance x y
        if {$distance <= $limit} continue

        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set tx [expr {$x + round(($cx - $x) * double($aim) / $distance)}]
        set ty [expr {$y + round(($cy - $y) * double($aim) / $distance)}]
        set slot [nearest_slot $spans $tx $ty $width $limit]
        if {[llength $slot]} {
            lassign [lindex $spans [lindex $slot 0]] left right bottom
            set sx [expr {[lindex $slot 1] + $width / 2}]
            if {abs($sx - $x) + abs($bottom + $height / 2 - $y) > $aim} { set slot {} }
        }
        if {![llength $slot]} { set slot [nearest_slot $spans $x $y $width $aim] }
        if {![llength $slot]} {
            set slot [nearest_slot $own $x $y $width $aim]
            if {[llength $slot]} { incr taken }
        }
        if {![llength $slot]} {
            incr missed
            continue
        }
        lassign $slot index place
        lassign [lindex $spans $index] left right bottom top orient
        $inst setOrient $orient
        $inst setLocation $place $bottom
        set spans [occupy $spans $place [expr {$place + $width}] $bottom [expr {$bottom + $height}]]
        set own [occupy $own $place [expr {$place + $width}] $bottom [expr {$bottom + $height}]]
        incr moved
    }
    if {$taken} {
        set insts [lmap name [dict keys $registers] { $block findInst $name }]
        foreach inst $insts { $inst setPlacementStatus FIRM }
        detailed_placement
        release_registers $insts
    }
    puts [format "interface registers: %d moved back within reach, %d of them over other cells, %d still beyond" \
        $moved $taken $missed]
}
