# ----------------------------------------------------------------------------
# views.tcl : abstract and timing model of a routed partition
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

# The views come from the final database and the extracted parasitics of
# their own corner, so that the clock pin shows the routed tree's insertion
# delay and the arcs the real wires. The parasitics are read ahead of the
# constraints, whose port budgets count from the propagated arrival.
set parasitics [expr {$corner eq "typ" ? "6_final.spef" : "6_final.$corner.spef"}]
read_db $build/6_final.odb
read_spef $build/$parasitics
set ::clock_tree_built 1
read_sdc $plain
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The model gives the tree above only the latest flop's insertion delay, so
# the mean over the partition's flops is written beside it for the top's tree
# to aim at.
set stream [open $views/${design}_$corner.clock w]
puts $stream [format "mean_insertion_ns %.4f" [mean_clock_arrival clk]]
close $stream
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
}
