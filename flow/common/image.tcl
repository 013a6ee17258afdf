# ----------------------------------------------------------------------------
# image.tcl : picture of a placed level from its DEF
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
save_image -width 1600 $env(IMAGE_PNG)
