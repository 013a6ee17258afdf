# ----------------------------------------------------------------------------
# image.tcl : picture of the cells that the ECO added
# ----------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $env(IMAGE_LEFS) { read_lef $lef }
read_def $env(IMAGE_DEF)

set stream [open $env(IMAGE_CELLS)]
set added [dict create]
foreach name [split [string trim [read $stream]] "\n"] { dict set added $name 1 }
close $stream

# Only the new cells, the partitions and the macros stay in the picture, and
# every wire goes, since the drawing settings have no effect without a window.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $added [$inst getName]]} continue
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}

save_image -width 1000 $env(IMAGE_PNG)
