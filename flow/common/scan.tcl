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

# ---------------------------------------------------------------- swap
# The twin has two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with the same connections.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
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
    puts "scan: $swapped flops swapped"
    return $swapped
}

# ---------------------------------------------------------------- clock roots
# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && $candidate ne ""} { set next $candidate; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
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

# Puts the scan flops of one clock root into chains along a serpentine
# through horizontal bands, and joins each to scan_in[i] and scan_out[i].
# A chain never ends on a synchronizer's first stage, which crossings reject.
proc stitch_scan_chains {clock chain_indices band_height} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        if {[clock_root [$inst findITerm CLK]] ne $clock} continue
        lassign [$inst getLocation] x y
        set band [expr {int($y / [ord::microns_to_dbu $band_height])}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend flops [list $band $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set chains [llength $chain_indices]
    if {$count < $chains} { error "scan: $count flops on $clock for $chains chains" }

    set scan_enable [port_net scan_en]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lmap entry [lrange $flops $first $last] { lindex $entry 3 }]
        for {set turn 0} {$turn < [llength $members]} {incr turn} {
            if {![string match *sync* [[lindex $members end] getName]]} break
            set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        }
        set index [lindex $chain_indices $chain]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $members {
            connect_pin $inst SCD $previous
            connect_pin $inst SCE $scan_enable
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                [$inst findITerm Q] connect $previous
            }
        }
        drive_port "scan_out\[$index\]" $previous
        puts "scan: chain $index on $clock holds [llength $members] flops"
        set first [expr {$last + 1}]
    }
}
