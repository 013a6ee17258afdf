# ----------------------------------------------------------------------------
# clock_image.tcl : picture of a level's clock tree
# ----------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $env(IMAGE_LEFS) { read_lef $lef }
read_def $env(IMAGE_DEF)

# ---------------------------------------------------------------- clock wires and cells
# This session alone drops every wire but the clock nets', so that the
# picture shows the trunk and trees over the outline, the macros and the
# clock tree cells.
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        }
    }
    if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macros" visible true
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true

# The top's trunk buffers and tap roots and the partition's input and bank
# buffers are picked out by name
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]] || [string match *_clock_buffer [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
    }
}
save_image -width 1600 $env(IMAGE_PNG)
