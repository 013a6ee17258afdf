# ----------------------------------------------------------------------------
# image.tcl : picture of a level from its DEF
# ----------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $env(IMAGE_LEFS) { read_lef $lef }
read_def $env(IMAGE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
set width 1600
if {[info exists env(IMAGE_WIDTH)]} { set width $env(IMAGE_WIDTH) }
save_image -width $width $env(IMAGE_PNG)
