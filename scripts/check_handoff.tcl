# ----------------------------------------------------------------------------
# check_handoff.tcl : hand-off views of the top timed afresh
# ----------------------------------------------------------------------------

set design  lsf_top
set views   $env(HANDOFF_DIR)/$design
set mode    $env(MODE)
set corner  $env(CORNER)
set sdc     [expr {[info exists env(SDC_FILE)] ? $env(SDC_FILE) : "$views/$design.$mode.$corner.sdc"}]
set record  $env(RECORD)

file delete $record


# ---------------------------------------------------------------- views
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
foreach library $env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
read_sdc $sdc

# ---------------------------------------------------------------- annotation
# Every routed net of the netlist must take its parasitics from the SPEF.
set block [ord::get_db_block]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no annotation counts in the report"
}
set missing [expr {$unannotated + $partial}]

# ---------------------------------------------------------------- slack
set setup [worst_slack -max]
set hold  [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -digits 4 > [file rootname $record].setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 4 > [file rootname $record].hold.rpt

# ---------------------------------------------------------------- own abstract and model
# The top's LEF and Liberty must give exactly the ports of its netlist. They
# are read after the slack, because a Liberty cell of the top's own name,
# read before, moved the slack by 10 ps.
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]

read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$views/$design.lef holds no macro $design" }
set lef_pins [lsort [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; $term getName }]]
set supplies [lmap term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} continue; $term getName }]

read_liberty $views/${design}_$corner.lib
set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_property $pin name }]
set buses {}
foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict set buses $bus 1 }
}
set model_pins [lsort [lmap name $names { if {[dict exists $buses $name]} continue; set name }]]

if {$lef_pins ne $ports} { error "the LEF's signal pins differ from the netlist's ports" }
if {$model_pins ne $ports} { error "the Liberty's pins differ from the netlist's ports" }
if {![llength $supplies]} { error "the LEF has no supply pin" }

# ---------------------------------------------------------------- record
# Written last, so that a session that stops early leaves none.
set stream [open $record w]
puts $stream [format "%-6s %-5s %9.4f %9.4f %6d %6d %4d %3d" $mode $corner $setup $hold \
    [llength $ports] $nets $missing [llength $supplies]]
close $stream
puts "check_handoff: $mode $corner setup [format %.4f $setup] hold [format %.4f $hold]"
