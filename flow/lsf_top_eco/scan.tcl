# ----------------------------------------------------------------------------
# scan.tcl : new flops stitched into the nearest clk chain
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_5_clock
read_start_cells
set block [ord::get_db_block]

# ---------------------------------------------------------------- chains
# A chain is traced from its scan output back through buffers, inverter
# pairs and the scan inputs of its flops to its scan input.
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    set inverted 0
    while {1} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} break
        set driver [net_driver $net]
        if {$driver eq ""} { error "scan: chain $index is cut at [$net getName]" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            if {$inverted} { error "scan: chain $index inverts ahead of [$inst getName]" }
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
            if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: chain $index passes [$inst getName]"
        }
    }
    return $flops
}

set members [dict create]
set lengths [dict create]
set start_lengths [dict create]
foreach index $eco_chains {
    set flops [trace_chain $index]
    dict set lengths $index [llength $flops]
    dict set start_lengths $index [llength $flops]
    foreach inst $flops { dict set members [$inst getName] $index }
}

# ---------------------------------------------------------------- stitch
# Each new flop goes into the chain of the nearest chain flop, just ahead of
# it, so that no chain gains a new end.
set new_flops [lmap inst [new_cells] { if {![is_scan_flop $inst]} continue; set inst }]
set stream [open $reports/7_6_scan.stitched w]
foreach inst $new_flops {
    set point [pin_location [$inst findITerm CLK]]
    set best ""
    set best_distance 0
    dict for {name index} $members {
        set other [$block findInst $name]
        set gap [distance [pin_location [$other findITerm CLK]] $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    set index [dict get $members [$best getName]]
    set ahead [[$best findITerm SCD] getNet]
    connect_pin_to [$inst findITerm SCD] $ahead
    connect_pin_to [$best findITerm SCD] [[$inst findITerm Q] getNet]
    dict set members [$inst getName] $index
    dict incr lengths $index
    puts $stream [format "%-36s chain %2d  ahead of %-40s %6.1f um" [$inst getName] $index [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}
close $stream

# ---------------------------------------------------------------- scan enable
# Every new scan enable pin, the new clock gate's test enable too, goes to
# the nearest net of the scan_en tree with free fanout.
set enable_nets [lmap entry [tree_nets [[$block findBTerm scan_en] getNet]] { lindex $entry 0 }]
set enables [lmap inst [new_cells] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set iterm
}]
foreach iterm $enables {
    touch_net [$iterm getNet]
    $iterm disconnect
}
foreach iterm $enables {
    set net [nearest_free $enable_nets [pin_location $iterm] $leaf_fanout]
    if {$net eq ""} { error "scan: no net of the scan_en tree has free fanout" }
    connect_pin_to $iterm $net
}

# ---------------------------------------------------------------- checks
set stream [open $reports/7_6_scan.chains w]
foreach index $eco_chains {
    set flops [trace_chain $index]
    if {[llength $flops] != [dict get $lengths $index]} {
        error "scan: chain $index holds [llength $flops] flops, [dict get $lengths $index] expected"
    }
    if {[llength $flops] > $chain_limit} { error "scan: chain $index holds [llength $flops] flops" }
    puts $stream [format "chain %2d  %5d flops, %5d at the start" $index [llength $flops] [dict get $start_lengths $index]]
}
close $stream
puts "scan: [llength $new_flops] flops stitched, [llength $enables] scan enables joined"

save_stage 7_6_scan
report_stage 7_6_scan
report_new_cells 7_6_scan
