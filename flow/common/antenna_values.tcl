# ----------------------------------------------------------------------------
# antenna_values.tcl : pin antenna values of a routed level
# ----------------------------------------------------------------------------

set design $env(DESIGN)
set build  $env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/6_final.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set level_layer {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set level_layer [$layer getRoutingLevel] [$layer getName] }
}

# ---------------------------------------------------------------- geometry
proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Overlapping wire ends and via pads are counted once.
proc union_area {boxes} {
    global dbu
    set edges {}
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -integer -unique $edges]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set covered 0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$reach eq "" || $y0 > $reach} {
                set reach $y1
                incr covered [expr {$y1 - $y0}]
            } elseif {$y1 > $reach} {
                incr covered [expr {$y1 - $reach}]
                set reach $y1
            }
        }
        set area [expr {$area + double($covered) * ($right - $left)}]
    }
    expr {$area / $dbu / $dbu}
}

proc add_area {name layer area} {
    upvar $name table
    if {$area <= 0.0} return
    set sum [expr {[dict exists $table $layer] ? [dict get $table $layer] : 0.0}]
    dict set table $layer [expr {$sum + $area}]
}

# Nodes reached from the start nodes without a node above the level
proc reach {nodes next starts limit} {
    set seen $starts
    set queue $starts
    while {[llength $queue] > 0} {
        set queue [lassign $queue node]
        foreach other [lindex $next $node] {
            if {$other ni $seen && [lindex $nodes $other 0] <= $limit} {
                lappend seen $other
                lappend queue $other
            }
        }
    }
    return $seen
}

proc gate_area {iterm} {
    set mterm [$iterm getMTerm]
    set area 0.0
    if {[$mterm hasDefaultAntennaModel]} {
        foreach entry [[$mterm getDefaultAntennaModel] getGateArea] { set area [expr {$area + [lindex $entry 0]}] }
    }
    return $area
}

# ---------------------------------------------------------------- one pin
# Every wire shape, via pad and pin shape of the net is a node at its
# layer's routing level. A gate or diode is taken as joined to the pin on the
# highest layer of its path from the pin, which the minimax search below
# finds, so that the top sees it only from that layer on.
proc pin_values {bterm} {
    global level_layer
    set net [$bterm getNet]
    set nodes {}
    set links {}
    set cuts {}
    set metal {}
    set cut {}

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                set layer [$shape getTechLayer]
                lappend nodes [list [$layer getRoutingLevel] [$layer getName] [box_list $shape] wire]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            set pads {}
            set via_cuts {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                lassign [box_list $box] x0 y0 x1 y1
                set placed [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
                if {[$layer getType] eq "CUT"} {
                    lappend via_cuts [list [$layer getName] $placed]
                } else {
                    lappend pads [llength $nodes]
                    lappend nodes [list [$layer getRoutingLevel] [$layer getName] $placed wire]
                }
            }
            foreach first $pads {
                foreach second $pads { if {$first < $second} { lappend links [list $first $second] } }
            }
            set bottom [lindex [lsort -integer -index 1 [lmap pad $pads { list $pad [lindex $nodes $pad 0] }]] 0 0]
            foreach entry $via_cuts { lappend cuts [list {*}$entry $bottom] }
        }
    }

    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lappend nodes [list [$layer getRoutingLevel] [$layer getName] [box_list $box] pin]
        }
    }

    set iterms [$net getITerms]
    foreach iterm $iterms {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] ne "ROUTING"} continue
            lappend nodes [list [$layer getRoutingLevel] [$layer getName] [box_list $rect] $iterm]
        }
    }

    # Graph of touching shapes on one layer, and the pads of each via
    set count [llength $nodes]
    set next [lrepeat $count {}]
    foreach link $links {
        lassign $link i j
        lset next $i end+1 $j
        lset next $j end+1 $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $nodes $i] level_i layer_i box_i kind_i
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $nodes $j] level_j layer_j box_j kind_j
            if {$layer_i ne $layer_j || ($kind_i ne "wire" && $kind_j ne "wire")} continue
            if {[touches $box_i $box_j]} {
                lset next $i end+1 $j
                lset next $j end+1 $i
            }
        }
    }

    # Minimax search from the pin
    set top_level 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $nodes $i] level layer box kind
        set top_level [expr {max($top_level, $level)}]
        set cost($i) [expr {$kind eq "pin" ? $level : 1000}]
    }
    set open [array names cost]
    while {[llength $open] > 0} {
        set best [lindex $open 0]
        foreach i $open { if {$cost($i) < $cost($best)} { set best $i } }
        set open [lsearch -all -inline -not -exact $open $best]
        if {$cost($best) == 1000} break
        foreach j [lindex $next $best] {
            set through [expr {max($cost($best), [lindex $nodes $j 0])}]
            if {$through < $cost($j)} { set cost($j) $through }
        }
    }

    # Metal on a layer counts where it joins the pin through that layer and
    # those below, as the top's wires see it when the layer is etched. The rest
    # is charged to the block's own gates and was judged inside the block. A
    # cut counts where its lower pad joins the pin so.
    set by_layer {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $nodes $i] level layer box kind
        if {$kind in {wire pin} && $cost($i) == $level} { dict lappend by_layer $layer $box }
    }
    dict for {layer boxes} $by_layer { add_area metal $layer [union_area $boxes] }
    set cut_boxes {}
    foreach entry $cuts {
        lassign $entry layer box bottom
        if {$cost($bottom) == [lindex $nodes $bottom 0]} { dict lappend cut_boxes $layer $box }
    }
    dict for {layer boxes} $cut_boxes { add_area cut $layer [union_area $boxes] }

    # Gates and diffusion of the cells and macros on the net
    set gate {}
    set diff {}
    set car {}
    set unreached 0
    foreach iterm $iterms {
        set joined 1000
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $nodes $i 3] eq $iterm} { set joined [expr {min($joined, $cost($i))}] }
        }
        if {$joined == 1000} {
            incr unreached
            set joined $top_level
        }
        set mterm [$iterm getMTerm]
        set gate_level $joined
        if {[$mterm hasDefaultAntennaModel]} {
            foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                lassign $entry area layer
                set level [expr {$layer eq "NULL" ? $joined : max($joined, [$layer getRoutingLevel])}]
                add_area gate [dict get $level_layer $level] $area
                set gate_level [expr {max($gate_level, $level)}]
            }
        }

        # The gate's cumulative ratio inside the block up to the layer on
        # which it joins the pin. The top adds its own wires from there on.
        if {[gate_area $iterm] > 0.0} {
            set starts [lsearch -all -exact -index 3 $nodes $iterm]
            set ratio 0.0
            for {set level 1} {$level <= $gate_level} {incr level} {
                set boxes {}
                set gates {}
                set gate_sum 0.0
                foreach i [reach $nodes $next $starts $level] {
                    lassign [lindex $nodes $i] node_level layer box kind
                    if {$kind ne "pin" && $node_level == $level} { lappend boxes $box }
                    if {$kind ni {wire pin} && $kind ni $gates} {
                        lappend gates $kind
                        set gate_sum [expr {$gate_sum + [gate_area $kind]}]
                    }
                }
                if {[llength $boxes] > 0} { set ratio [expr {$ratio + [union_area $boxes] / $gate_sum}] }
            }
            set layer [dict get $level_layer $gate_level]
            if {![dict exists $car $layer] || [dict get $car $layer] < $ratio} { dict set car $layer $ratio }
        }

        foreach entry [$mterm getDiffArea] {
            lassign $entry area layer
            set level [expr {$layer eq "NULL" ? $joined : max($joined, [$layer getRoutingLevel])}]
            add_area diff [dict get $level_layer $level] $area
        }
        foreach entry [$mterm getPartialMetalArea] {
            lassign $entry area layer
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= $joined} { add_area metal [$layer getName] $area }
        }
        foreach entry [$mterm getPartialCutArea] {
            lassign $entry area layer
            if {$layer ne "NULL" && [[$layer getLowerLayer] getRoutingLevel] >= $joined} { add_area cut [$layer getName] $area }
        }
    }
    dict create metal $metal cut $cut gate $gate diff $diff car $car unreached $unreached
}

# ---------------------------------------------------------------- every signal pin
set values {}
set unreached 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set result [pin_values $bterm]
    dict set values [$bterm getName] $result
    incr unreached [dict get $result unreached]
}
if {$unreached > 0} {
    puts "antenna_values: $unreached cell pins not reached from their port, taken at the net's top layer"
}

# ---------------------------------------------------------------- statements
# Layers follow the technology's order, and the gate area stands under the
# model that the cells use.
set order {}
foreach layer [$tech getLayers] { lappend order [$layer getName] }

proc statements {result} {
    global order
    set lines {}
    foreach {key keyword} {metal ANTENNAPARTIALMETALAREA cut ANTENNAPARTIALCUTAREA diff ANTENNADIFFAREA} {
        set table [dict get $result $key]
        foreach layer $order {
            if {[dict exists $table $layer]} {
                lappend lines [format "    %s %.4f LAYER %s ;" $keyword [dict get $table $layer] $layer]
            }
        }
    }
    set gate [dict get $result gate]
    if {[dict size $gate] > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        foreach layer $order {
            if {[dict exists $gate $layer]} {
                lappend lines [format "    ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $gate $layer] $layer]
            }
        }
        set car [dict get $result car]
        foreach layer $order {
            if {[dict exists $car $layer]} {
                lappend lines [format "    ANTENNAMAXAREACAR %.4f LAYER %s ;" [dict get $car $layer] $layer]
            }
        }
    }
    return $lines
}

# ---------------------------------------------------------------- LEF
# Antenna statements already in the abstract are replaced, not merged, so
# that every value in the written LEF comes from this database.
set stream [open $env(LEF_IN)]
set lines [split [read $stream] "\n"]
close $stream

set output {}
set pin ""
set written {}
set inserted 0
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    set first [lindex $words 0]
    if {$pin eq "" && $first eq "PIN"} {
        set pin [lindex $words 1]
        set inserted [expr {![dict exists $values $pin]}]
    } elseif {$pin ne "" && $first eq "END" && [lindex $words 1] eq $pin} {
        if {!$inserted} { error "antenna_values: pin $pin of $env(LEF_IN) has no PORT" }
        set pin ""
    } elseif {$pin ne "" && [dict exists $values $pin]} {
        if {[string match ANTENNA* $first]} continue
        if {$first eq "PORT" && !$inserted} {
            lappend output {*}[statements [dict get $values $pin]]
            lappend written $pin
            set inserted 1
        }
    }
    lappend output $line
}

set missing {}
foreach name [dict keys $values] {
    if {$name ni $written} { lappend missing $name }
}
if {[llength $missing] > 0} {
    error "antenna_values: [llength $missing] signal pins of $design are not in $env(LEF_IN): [lrange $missing 0 9]"
}

set stream [open $env(LEF_OUT) w]
puts -nonewline $stream [join $output "\n"]
close $stream

# ---------------------------------------------------------------- report
set stream [open $reports/antenna_values.txt w]
puts $stream [format "%-28s %-6s %10s %10s %10s %10s  %s" pin dir gate_um2 diff_um2 metal_um2 cut_um2 layers]
foreach name [lsort -dictionary [dict keys $values]] {
    set result [dict get $values $name]
    set totals {}
    foreach key {gate diff metal cut} {
        set sum 0.0
        dict for {layer area} [dict get $result $key] { set sum [expr {$sum + $area}] }
        lappend totals $sum
    }
    set joins [lmap key {gate diff} { join [lmap {layer area} [dict get $result $key] { set layer }] , }]
    puts $stream [format "%-28s %-6s %10.4f %10.4f %10.4f %10.4f  gate %s diff %s" $name \
        [string range [[$block findBTerm $name] getIoType] 0 5] {*}$totals {*}$joins]
}
close $stream
puts "antenna_values: [llength $written] pins of $design written to [file tail $env(LEF_OUT)]"
