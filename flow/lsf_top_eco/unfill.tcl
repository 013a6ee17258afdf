# ----------------------------------------------------------------------------
# unfill.tcl : new cells at their pins, fill taken out there
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_1_patch
read_start_cells
set block [ord::get_db_block]

# ---------------------------------------------------------------- targets
# Each new cell goes to the mean of the cells and ports that it shares a
# net with. New cells pull on each other, so the mean is taken again for a
# number of rounds. Scan and reset pins do not pull, since their nets are
# trees that reach the whole spine.
set cells [new_cells]
set target [dict create]

proc neighbours {inst} {
    global place_net_pins place_quiet_pins
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] in $place_quiet_pins} continue
        if {![is_signal $net] && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $place_net_pins} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni $place_quiet_pins} { lappend found [$other getInst] }
        }
        foreach bterm [$net getBTerms] { lappend found $bterm }
    }
    return $found
}

proc position {object} {
    global target
    if {[string match *dbBTerm $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[dict exists $target [$object getName]]} { return [dict get $target [$object getName]] }
    if {![is_start $object]} { return {} }
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A target off the rows (over a partition, a table or a halo) moves to the
# nearest point of a row.
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc on_rows {x y} {
    global row_boxes
    set best {}
    set best_gap 0
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1 - 1)}]
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best [list $px $py]
            set best_gap $gap
        }
        if {$gap == 0} break
    }
    return $best
}

set links [dict create]
foreach inst $cells { dict set links [$inst getName] [neighbours $inst] }

for {set round 0} {$round < $place_rounds} {incr round} {
    foreach inst $cells {
        set points {}
        foreach object [dict get $links [$inst getName]] {
            set point [position $object]
            if {[llength $point]} { lappend points $point }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set target [$inst getName] [on_rows [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

set unplaced 0
foreach inst $cells {
    if {![dict exists $target [$inst getName]]} {
        incr unplaced
        continue
    }
    lassign [dict get $target [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
if {$unplaced} { error "unfill: $unplaced new cells share no net with a placed cell" }

# ---------------------------------------------------------------- fill
# Fill goes within a margin of each target. The legalizer on a routed
# layout also keeps off the start's wires, so that a cluster of new cells
# spreads over some tens of microns whatever the margin (run eco-1).
set removed [clear_fill $cells $fill_margin]
puts "unfill: [llength $cells] new cells at their pins, $removed fill cells removed"

save_stage 7_2_unfill
