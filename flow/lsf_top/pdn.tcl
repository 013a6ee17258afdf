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
# pins. TopMetal1 straps serve the spine and the channel. Metal5 serves only
# the log tables. In the spine it runs along the rails and could join them
# only at their existing via stacks, so straps there would take the buses'
# tracks for almost no gain in drop.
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
# the ring's TopMetal2 side, VDD beside VSS at every tap place. A tap's
# center is rounded to 10 nm, so that its edges stay on the 5 nm drawing grid.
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
    set grid [ord::microns_to_dbu 0.01]
    set center [expr {int(round(([$die xMin] + $fraction * [$die dx]) / $grid)) * $grid + [ord::microns_to_dbu $offset]}]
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

# ---------------------------------------------------------------- ring joins
# The north and south ring sides meet TopMetal1 only at the die corners and
# in the channel, since the partitions fill nearly all of both edges. Each
# partition supply pin is therefore carried across the margin to its own ring
# side, with a via array under the ring, so that every tap feeds the
# partition pins and the TopMetal2 straps that join them. The joins stop at
# the partition outline, because the partition obstructs all of TopMetal1.
proc join_via {template width height} {
    set block [ord::get_db_block]
    set name "ring_join_[ord::dbu_to_microns $width]_[ord::dbu_to_microns $height]"
    set via [$block findVia $name]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }

    set params [$template getViaParams]
    set cut [$params getXCutSize]
    set space [$params getXCutSpacing]
    set margin [ord::microns_to_dbu 0.5]
    set cols [expr {($width - 2 * $margin + $space) / ($cut + $space)}]
    set rows [expr {($height - 2 * $margin + $space) / ($cut + $space)}]
    set enclosure_x [expr {($width - $cols * $cut - ($cols - 1) * $space) / 2}]
    set enclosure_y [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
    $params setNumCutCols $cols
    $params setNumCutRows $rows
    $params setXBottomEnclosure $enclosure_x
    $params setYBottomEnclosure $enclosure_y
    $params setXTopEnclosure $enclosure_x
    $params setYTopEnclosure $enclosure_y

    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    $via setViaParams $params
    return $via
}

proc join_ring {net} {
    global part_master
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]

    set template ""
    foreach via [$block getVias] {
        if {[$via hasParams] && [[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
            set template $via
            break
        }
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $part_master} continue
        set outline [$inst getBBox]
        set north [expr {[$outline yMin] > $middle}]
        set ring [ring_side $net [expr {$north ? "north" : "south"}]]
        set transform [$inst getTransform]
        set joined {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $layer} continue
                    set pin [$box getBox]
                    $transform apply $pin
                    if {[$pin dy] < [$pin dx] || [lsearch $joined [$pin xMin]] >= 0} continue
                    lappend joined [$pin xMin]
                    if {$north} {
                        odb::dbSBox_create $swire $layer [$pin xMin] [$outline yMax] [$pin xMax] [$ring yMax] STRIPE
                    } else {
                        odb::dbSBox_create $swire $layer [$pin xMin] [$ring yMin] [$pin xMax] [$outline yMin] STRIPE
                    }
                    set via [join_via $template [$pin dx] [$ring dy]]
                    odb::dbSBox_create $swire $via [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
                }
            }
        }
    }
}

join_ring VDD
join_ring VSS
