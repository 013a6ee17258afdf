# ----------------------------------------------------------------------------
# fill_timing.tcl : slack of a final layout, one mode and corner
# ----------------------------------------------------------------------------

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $env(MODE)
set corner $env(CORNER)
set spef $env(SPEF)

if {![file exists $spef]} { error "$spef: no such file" }
set_thread_count $env(THREADS)

# ---------------------------------------------------------------- libraries and layout
# One corner a session, with the libraries that sign-off reads for it.
foreach liberty $env(LIBERTY_FILES) {
    read_liberty $liberty
}
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(DEF_FILE)
read_spef $spef

# ---------------------------------------------------------------- constraints
# The mode's constraints are sourced from the project's root with the tree
# built, and the parasitics read again after them, because the port budgets
# ask for arrivals while the constraints are read.
set ::clock_tree_built 1
cd $root
source $root/constraints/$env(DESIGN).$mode.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ---------------------------------------------------------------- slack
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "no slack: setup '$setup', hold '$hold'"
}

# ---------------------------------------------------------------- report
set stream [open $env(REPORT) w]
puts $stream "$env(DESIGN), mode $mode, corner $corner, parasitics [file tail $spef]"
foreach side {max min} check {setup hold} {
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000]]
    puts $stream [format "%-5s worst slack %.3f ns, total negative slack %.3f ns, %d failing endpoints" \
        $check [worst_slack -$side] [total_negative_slack -$side] $failing]
}
close $stream
report_parasitic_annotation >> $env(REPORT)
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 3 >> $env(REPORT)
    report_checks -path_delay $side -fields {slew cap} -digits 3 >> $env(REPORT)
}

# ---------------------------------------------------------------- record
# Written last, so that a session that stops early leaves none.
set stream [open $env(RECORD) w]
puts $stream [format "%-6s %-5s %-8s %8.3f %8.3f" $mode $corner $env(VARIANT) $setup $hold]
close $stream
puts "fill timing: [file tail $env(RECORD)]"
