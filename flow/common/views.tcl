# ----------------------------------------------------------------------------
# views.tcl : abstract and timing model of a placed partition
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/$env(DESIGN)/setup.tcl

set views $build/views
file mkdir $views

# The model is written without the input drivers, whose delay would otherwise
# count into every arc of the view.
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set plain $views/$design.nodrive.sdc
set stream [open $plain w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $stream $line }
}
close $stream

# The views come from the clock tree's database, so that the clock pin shows
# the tree's root and the arcs its insertion delay.
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $plain
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
