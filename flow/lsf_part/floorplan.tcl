# ----------------------------------------------------------------------------
# floorplan.tcl : partition outline, banks, pins and rows
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_physical
read_verilog $build/synth.v
link_design $design
read_sdc $sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- cell area
# Every flop becomes its scan twin, so the outline is sized for those.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ---------------------------------------------------------------- bank stack
set banks [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    $inst getName
}]]
set bank   [$db findMaster $bank_master]
set bank_w [ord::dbu_to_microns [$bank getWidth]]
set bank_h [ord::dbu_to_microns [$bank getHeight]]

set stack_w [expr {$bank_w + $bank_halo}]
set stack_h [expr {$bank_halo + 3 * $bank_h + $bank_halo + $bank_channel}]

# ---------------------------------------------------------------- outline
# The rows hold the cells at the target utilization beside the stack, and the
# outline's proportions make the die of four partitions, spine and margins
# come out at its aspect ratio. The height is found by bisection.
set row_h  3.78
set site_w 0.48

# The rows are sized on the scan cell area of the netlist frozen at RTL
# freeze, so that later RTL changes keep the partition's outline and the
# top's die.
set frozen_cell_area 594376
set rows_area [expr {$frozen_cell_area / $utilization}]

proc die_width_for {height} {
    global die_aspect spine_height die_margin part_channel margin_y
    set die_h [expr {2 * ($height + 2 * $margin_y) + $spine_height + 2 * $die_margin}]
    expr {($die_aspect * $die_h - $part_channel - 2 * $die_margin) / 2}
}

set low  $stack_h
set high [expr {4 * $stack_h}]
for {set step 0} {$step < 60} {incr step} {
    set height [expr {($low + $high) / 2}]
    set width  [expr {[die_width_for $height] - 2 * $margin_x}]
    if {$width * $height - $stack_w * $stack_h < $rows_area} { set low $height } else { set high $height }
}
set core_h [expr {ceil($high / $row_h) * $row_h}]
set core_w [expr {ceil(($rows_area + $stack_w * $stack_h) / $core_h / $site_w) * $site_w}]
set die_w  [expr {$core_w + 2 * $margin_x}]
set die_h  [expr {$core_h + 2 * $margin_y}]

puts [format "outline: cells %.0f um2 (frozen %.0f um2), core %.2f x %.2f um, die %.2f x %.2f um" $cell_area $frozen_cell_area $core_w $core_h $die_w $die_h]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
make_level_tracks

# ---------------------------------------------------------------- banks
# From the north edge: the first bank faces south and the second north across
# the shared channel, and the third faces the logic band and the spine.
set x0     $margin_x
set top    [expr {$margin_y + $core_h}]
set y_first  [expr {$top - $bank_h}]
set y_second [expr {$y_first - $bank_channel - $bank_h}]
set y_third  [expr {$y_second - $bank_halo - $bank_h}]

place_macro -macro_name [lindex $banks 0] -location [list $x0 $y_first]  -orientation R0
place_macro -macro_name [lindex $banks 1] -location [list $x0 $y_second] -orientation MX
place_macro -macro_name [lindex $banks 2] -location [list $x0 $y_third]  -orientation R0

foreach name $banks {
    [$block findInst $name] setPlacementStatus FIRM
}

# The halos take no rows. The channel keeps a strip of rows under a soft
# blockage: placement leaves it to the banks' wires, and repair can still put
# the buffers there that the long read nets from the channel need.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
set channel [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {$y_third - $bank_halo}]] \
    [ord::microns_to_dbu [expr {$x0 + $stack_w}]] [ord::microns_to_dbu $top]]
$channel setSoft

set stack_top    [ord::microns_to_dbu $top]
set stack_bottom [ord::microns_to_dbu [expr {$y_third - $bank_halo}]]
set stack_east   [ord::microns_to_dbu [expr {$x0 + $stack_w}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $stack_bottom && [$box yMax] <= $stack_top && [$box xMax] <= $stack_east} {
        odb::dbRow_destroy $row
    }
}

# ---------------------------------------------------------------- pins
# Every pin sits on the spine edge, samples at its west end and filtered
# values towards its east end, so data flows west to east as on the spine.
# Each group's pins are spread evenly over its span in name and bit order, on
# the vertical tracks, and the clock pin takes the middle of the edge, which
# puts the four partitions' clock pins symmetric about the die's centre line.
set pin_track [ord::microns_to_dbu 0.48]
set pin_offset [ord::microns_to_dbu 0.24]
set pin_width [ord::microns_to_dbu 0.20]
set pin_depth [ord::microns_to_dbu 0.72]
set placed_pins [dict create]

proc spine_pin {name x} {
    global block pin_layer_v pin_track pin_offset pin_width pin_depth placed_pins
    set x [expr {round(([ord::microns_to_dbu $x] - $pin_offset) / double($pin_track)) * $pin_track + $pin_offset}]
    if {[dict exists $placed_pins $x]} { error "pin $name falls on the track of [dict get $placed_pins $x]" }
    dict set placed_pins $x $name
    set term [$block findBTerm $name]
    set pin [odb::dbBPin_create $term]
    set layer [[ord::get_db_tech] findLayer $pin_layer_v]
    odb::dbBox_create $pin $layer [expr {$x - $pin_width / 2}] 0 [expr {$x + $pin_width / 2}] $pin_depth
    $pin setPlacementStatus FIRM
}

set signal_ports [lsort -dictionary [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]]

spine_pin $clock_pin [expr {$die_w / 2}]
set unplaced [lsearch -all -inline -exact -not $signal_ports $clock_pin]

foreach {group patterns first last} $pin_groups {
    set names {}
    foreach name $unplaced {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    if {![llength $names]} { error "pin group $group matches no port" }
    set unplaced [lmap name $unplaced { if {$name in $names} continue; set name }]
    set count [llength $names]
    set pitch [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    foreach name $names index [lsearch -all $names *] {
        spine_pin $name [expr {$first + $index * $pitch}]
    }
    puts [format "pins: %-8s %3d from %8.2f to %8.2f um" $group $count $first $last]
}
if {[llength $unplaced]} { error "ports in no pin group: $unplaced" }

# ---------------------------------------------------------------- power grid
source [file dirname [info script]]/pdn.tcl

save_stage 2_floorplan
report_stage 2_floorplan
