# ----------------------------------------------------------------------------
# handoff_liberty.tcl : timing model of a routed level, one corner
# ----------------------------------------------------------------------------

set design $env(DESIGN)
set corner $env(CORNER)
set output $env(OUTPUT)

set_thread_count $env(THREADS)

# ---------------------------------------------------------------- layout and timing views
foreach library $env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $env(BUILD_DIR)/6_final.odb
read_spef $env(SPEF)

# ---------------------------------------------------------------- constraints
# The model is written without the input drivers, whose delay would otherwise
# count into every arc. Port budgets count from the built tree.
set stream [open $env(SDC)]
set lines [split [read $stream] "\n"]
close $stream
set plain [file rootname $output].nodrive.sdc
set stream [open $plain w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $stream $line }
}
close $stream

set ::clock_tree_built 1
read_sdc $plain
set_propagated_clock [all_clocks]
file delete $plain

# ---------------------------------------------------------------- model
write_timing_model -library_name ${design}_$corner -cell_name $design $output
