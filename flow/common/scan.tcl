# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# Plain flop and its scan twin, which has the same pins plus SCD and SCE.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# First stages of the synchronizer wrappers, meta in lsf_sync and stage[0]
# in lsf_reset_sync, as their flattened names end.
set sync_first_stage {\.(meta(\\?\[[0-9]+\\?\])?|stage\\?\[0\\?\])(\$|$)}

# Flops stitched so far in this session
set scan_stitched [dict create]

proc scan_twin {name} {
    global scan_twins
    if {[dict exists $scan_twins $name]} { return [dict get $scan_twins $name] }
    return ""
}

# The set and reset flop comes from synthesis as a scan flop already.
proc is_scan_flop {inst} {
    global scan_twins
    set name [[$inst getMaster] getName]
    expr {$name in [dict values $scan_twins] || $name eq "sg13g2_sdfbbp_1"}
}

# Instance name without the database's escapes, for reports
proc scan_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_sync_first_stage {inst} {
    global sync_first_stage
    regexp $sync_first_stage [$inst getName]
}

# ---------------------------------------------------------------- swap
# The twin has two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with the same connections.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set scan 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set twin [scan_twin $master]
        if {$twin eq ""} {
            if {[is_scan_flop $inst]} {
                incr scan
            } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
                lappend plain "[$inst getName] ($master)"
            }
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped, [expr {$swapped + $scan}] scan flops in all"
    if {[llength $plain]} {
        error "scan: [llength $plain] storage cells have no scan twin: [lrange $plain 0 9]"
    }
    return $swapped
}

# ---------------------------------------------------------------- clock roots
# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it. Returns the port and 1 when an odd number of
# inverters lies between, which makes the flop shift on the falling edge.
proc clock_root {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inverted] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf_|s?lgcp_)} $master]} {
            return {}
        }
        set next [$inst findITerm A]
        if {$next eq "NULL" || $next eq ""} { set next [$inst findITerm CLK] }
        if {$next eq "NULL" || $next eq ""} { return {} }
        set iterm $next
    }
    return {}
}

# ---------------------------------------------------------------- stitch
# A tie cell left with nothing to drive goes with its net.
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL" || [llength [$old getITerms]] != 1 || [llength [$old getBTerms]]} return
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "scan: no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Moves a scan output from the tie cell that held it low to the chain's end.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set old [$term getNet]
    $term disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $term connect $net
}

# Serpentine order through horizontal bands of the given height.
proc serpentine {insts band_height} {
    set band_dbu [ord::microns_to_dbu $band_height]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_dbu}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed { lindex $entry 2 }
}

# Puts the scan flops of one clock port into chains along a serpentine and
# joins each to scan_in[i] and scan_out[i]. Flops on the falling edge go
# after every rising-edge flop of the clock, so that no chain needs a lockup
# latch. A chain never ends on a synchronizer's first stage, which crossing
# checks reject, so such a flop trades places with the nearest one before it.
proc stitch_scan_chains {clock chain_indices band_height} {
    global scan_stitched
    set block [ord::get_db_block]
    set rising {}
    set falling {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        lassign [clock_root [$inst findITerm CLK]] root inverted
        if {$root ne $clock} continue
        if {$inverted} { lappend falling $inst } else { lappend rising $inst }
    }
    set flops [concat [serpentine $rising $band_height] [serpentine $falling $band_height]]
    set count [llength $flops]
    set chains [llength $chain_indices]
    if {$count < $chains} { error "scan: $count flops on $clock for $chains chains" }

    set scan_enable [port_net scan_en]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $flops $first $last]
        set index [lindex $chain_indices $chain]

        # Chain end
        set end [expr {[llength $members] - 1}]
        if {[is_sync_first_stage [lindex $members $end]]} {
            set edge [expr {[lindex $members $end] in $falling}]
            set swap -1
            for {set position [expr {$end - 1}]} {$position >= 0} {incr position -1} {
                set other [lindex $members $position]
                if {($other in $falling) == $edge && ![is_sync_first_stage $other]} { set swap $position; break }
            }
            if {$swap < 0} { error "scan: chain on $clock can only end on a synchronizer" }
            set moved [lindex $members $end]
            lset members $end [lindex $members $swap]
            lset members $swap $moved
            puts "scan: [scan_name $moved] moved off the end of chain $index"
        }

        # Links
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $members {
            connect_pin $inst SCD $previous
            connect_pin $inst SCE $scan_enable
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                [$inst findITerm Q] connect $previous
            }
            dict set scan_stitched [$inst getName] $index
        }
        drive_port "scan_out\[$index\]" $previous

        set on_falling 0
        foreach inst $members {
            if {$inst in $falling} { incr on_falling }
        }
        puts [format "scan: chain %2d  %-4s %5d flops (%d falling edge)  first %s  last %s" $index $clock \
            [llength $members] $on_falling [scan_name [lindex $members 0]] [scan_name [lindex $members end]]]
        set first [expr {$last + 1}]
    }
}

# Every scan flop must lie on a chain.
proc check_scan_chains {} {
    global scan_stitched
    set block [ord::get_db_block]
    set total 0
    set missing {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        incr total
        if {![dict exists $scan_stitched [$inst getName]]} {
            lappend missing "[scan_name $inst] (clock [lindex [clock_root [$inst findITerm CLK]] 0])"
        }
    }
    puts "scan: [dict size $scan_stitched] of $total scan flops on chains"
    if {[llength $missing]} {
        error "scan: [llength $missing] scan flops on no chain: [lrange $missing 0 9]"
    }
}

# ---------------------------------------------------------------- scan enable tree
# Buffers and inverters from the port down, the depth, and the largest
# fanout of any net in the tree.
proc report_port_tree {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return }
    set buffers 0
    set depth 0
    set worst 0
    set worst_net ""
    set sinks 0
    set queue [list [list [$term getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        set depth [expr {max($depth, $level)}]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$level + 1}]]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$loads > $worst} {
            set worst $loads
            set worst_net [$net getName]
        }
    }
    puts "scan: $port tree  $sinks sinks  $buffers buffers  depth $depth  largest fanout $worst ($worst_net)"
}
