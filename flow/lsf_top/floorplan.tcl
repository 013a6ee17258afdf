# ----------------------------------------------------------------------------
# floorplan.tcl : die, partitions, log tables, pins and rows
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_physical
read_verilog $build/synth.v
link_design $design
read_sdc $sdc

set block [ord::get_db_block]
set db    [ord::get_db]

proc instances_of {master} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]
}

# ---------------------------------------------------------------- die
# Two partitions side by side across the channel set the width, and the
# aspect ratio sets the height. What the partitions leave is the spine.
set part   [$db findMaster $part_master]
set part_w [ord::dbu_to_microns [$part getWidth]]
set part_h [ord::dbu_to_microns [$part getHeight]]

set row_h  3.78
set site_w 0.48
set core_w [expr {ceil((2 * $part_w + $part_channel) / $site_w) * $site_w}]
set die_w  [expr {$core_w + 2 * $die_margin}]
set core_h [expr {round(($die_w / $die_aspect - 2 * $die_margin) / $row_h) * $row_h}]
set die_h  [expr {$core_h + 2 * $die_margin}]
set spine_h [expr {$core_h - 2 * $part_h}]

puts [format "outline: die %.2f x %.2f um, spine %.2f um" $die_w $die_h $spine_h]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_w}] [expr {$die_margin + $core_h}]]
make_level_tracks

# ---------------------------------------------------------------- partitions
# u_part0 and u_part1 lie north of the spine in N, u_part2 and u_part3 south
# of it in FS, so that every partition's pin edge faces the spine.
set west  $die_margin
set east  [expr {$die_margin + $part_w + $part_channel}]
set south $die_margin
set north [expr {$die_margin + $core_h - $part_h}]
set spine_bottom [expr {$south + $part_h}]
set spine_top    $north

set parts [instances_of $part_master]
place_macro -macro_name [lindex $parts 0] -location [list $west $north] -orientation R0
place_macro -macro_name [lindex $parts 1] -location [list $east $north] -orientation R0
place_macro -macro_name [lindex $parts 2] -location [list $west $south] -orientation MX
place_macro -macro_name [lindex $parts 3] -location [list $east $south] -orientation MX

# ---------------------------------------------------------------- log tables
# A block of two by two at the spine's east end. The north pair faces south
# and the south pair north, across the lane that holds the log logic. A strip
# of rows between the block and the east edge holds the output registers
# within reach of their pins.
set table   [$db findMaster $table_master]
set table_w [ord::dbu_to_microns [$table getWidth]]
set table_h [ord::dbu_to_microns [$table getHeight]]

set table_east  [expr {$die_margin + $core_w - $port_strip - $macro_halo}]
set table_cols  [list [expr {$table_east - 2 * $table_w - $table_gap}] [expr {$table_east - $table_w}]]
set table_north [expr {$spine_top - $table_halo - $table_h}]
set table_south [expr {$spine_bottom + $table_halo}]

set tables [instances_of $table_master]
foreach name $tables x [concat $table_cols $table_cols] y [list $table_north $table_north $table_south $table_south] \
        orient {R0 R0 MX MX} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

foreach name [concat $parts $tables] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------- rows
# Rows stay only in the spine. The channel between the partitions carries
# wires and straps, so it is blocked too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $spine_bottom] || [$box yMin] >= [ord::microns_to_dbu $spine_top]} {
        odb::dbRow_destroy $row
    }
}

# Placement keeps a wider margin around the log tables under soft blockages,
# which repair buffers may still use.
foreach name $tables {
    set box [[$block findInst $name] getBBox]
    set halo [ord::microns_to_dbu $table_halo]
    set margin [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    $margin setSoft
}

# ---------------------------------------------------------------- pins
proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
        }
    }
    return $names
}

set mouth [expr {$die_margin + $part_w + $part_channel / 2}]
set west_span  [format "left:%.2f-%.2f" $spine_bottom $spine_top]
set east_span  [format "right:%.2f-%.2f" $spine_bottom $spine_top]
set south_span [format "bottom:%.2f-%.2f" [expr {$mouth - $test_pin_span / 2}] [expr {$mouth + $test_pin_span / 2}]]
# The clock pin is placed first, on the west edge at the spine's middle
# height, where the clock trunk starts. The placer spreads the rest.
place_pin -pin_name $clock_pin -layer $pin_layer_h -location [list 0 [expr {($spine_bottom + $spine_top) / 2}]] \
    -force_to_die_boundary

# The link pins are spread evenly over the spine's height in name order, so
# that the register of each one finds a row site within reach beside it. The
# slot at the clock pin is skipped.
set clock_y [expr {($spine_bottom + $spine_top) / 2}]
foreach {patterns x} [list $west_register_ports 0 $east_register_ports $die_w] {
    set names [lsort -dictionary [port_names $patterns]]
    set low  [expr {$spine_bottom + $macro_halo}]
    set high [expr {$spine_top - $macro_halo}]
    set pitch [expr {($high - $low) / [llength $names]}]
    set slots [lsort -real -index 0 [lmap index [lsearch -all [concat $names _] *] {
        set y [expr {$low + $index * $pitch}]
        list [expr {abs($y - $clock_y)}] $y
    }]]
    set slots [lsort -real [lmap slot [lrange $slots 1 end] { lindex $slot 1 }]]
    foreach name $names y $slots {
        place_pin -pin_name $name -layer $pin_layer_h -location [list $x $y] -force_to_die_boundary
    }
}
set spread [concat $clock_pin [port_names $west_register_ports]]
set_io_pin_constraint -pin_names [lmap name [port_names $west_pins] { if {$name in $spread} continue; set name }] \
    -region $west_span
set_io_pin_constraint -pin_names [port_names $south_pins] -region $south_span
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------- power grid
source [file dirname [info script]]/pdn.tcl

save_stage 2_floorplan
report_stage 2_floorplan
