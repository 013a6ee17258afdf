# ----------------------------------------------------------------------------
# pdn.tcl : core ring, straps, partition joins and supply taps
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# TopMetal2 straps cross the whole die and join the partitions' TopMetal1
# pins. TopMetal1 straps serve the spine and the channel. Metal5 runs along
# the rails, where its straps would cut the rails' via stacks, so it is used
# only over the log tables.
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset [expr {$tm1_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset [expr {$tm2_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- partitions
define_pdn_grid -name partitions -macro -cells $part_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- log tables
define_pdn_grid -name tables -macro -cells $table_master -grid_over_boundary
add_pdn_stripe -grid tables -layer Metal5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- supply taps
# Five VDD and five VSS taps where the pad plan puts them: each is a pin on
# the ring's TopMetal2 side, VDD beside VSS at every tap place.
proc ring_side {net edge} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set best ""
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            if {[$box getDX] < [$box getDY]} continue
            if {$best eq "" || ($edge eq "north" ? [$box yMin] > [$best yMin] : [$box yMin] < [$best yMin])} {
                set best $box
            }
        }
    }
    return $best
}

proc add_tap {net edge fraction offset} {
    global tap_width
    set block [ord::get_db_block]
    set ring [ring_side $net $edge]
    set die [$block getDieArea]
    set width [ord::microns_to_dbu $tap_width]
    set center [expr {int([$die xMin] + $fraction * [$die dx]) + [ord::microns_to_dbu $offset]}]
    set term [odb::dbBTerm_create [$block findNet $net] "${net}_${edge}_[format %02d [expr {round($fraction * 100)}]]"]
    $term setIoType INOUT
    $term setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
        [expr {$center - $width / 2}] [$ring yMin] [expr {$center + $width / 2}] [$ring yMax]
    $pin setPlacementStatus FIRM
}

foreach fraction $north_taps {
    add_tap VDD north $fraction [expr {-$tap_width}]
    add_tap VSS north $fraction $tap_width
}
foreach fraction $south_taps {
    add_tap VDD south $fraction [expr {-$tap_width}]
    add_tap VSS south $fraction $tap_width
}
