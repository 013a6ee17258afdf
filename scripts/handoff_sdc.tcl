# ----------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone SDC of a level, one mode and corner
# ----------------------------------------------------------------------------

set design $env(DESIGN)
set mode   $env(MODE)
set corner $env(CORNER)
set output $env(OUTPUT)

# ---------------------------------------------------------------- layout and timing views
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(BUILD_DIR)/6_final.def
foreach library $env(LIBERTY_FILES) {
    read_liberty $library
}
read_spef $env(SPEF)

# ---------------------------------------------------------------- constraints
# The register that each clock's port budgets count from is chosen at this
# corner alone, as sign-off chooses it. Its clock path shares more or less of
# the tree with a port's own register, which moves a port's slack by tens of
# picoseconds, so the file holds for this corner only.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set written [file rootname $output].written.sdc
write_sdc -digits 6 $written

set stream [open $written]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
file delete $written

# The driver's library is left unnamed, so that the file reads at any corner.
set kept {}
set references {}
foreach line $lines {
    if {[regexp {^\s*(source|read_sdc|include)\s} $line]} { error "the written constraints read a file: $line" }
    if {[string match "set_driving_cell *" $line]} { regsub { -library \S+} $line {} line }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} { dict set references $pin 1 }
    lappend kept $line
}

# ---------------------------------------------------------------- clock arrivals
set arrivals {}
dict for {pin -} $references {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} { error "no rising clock arrival at $pin" }
    lappend arrivals [format "#   %-5s %-50s early %s  late %s" $clock $pin $early $late]
}

# ---------------------------------------------------------------- stand-alone file
set stream [open $output w]
puts $stream "# [file tail $output] : $design, mode $mode, $corner corner"
puts $stream "# Commit $env(COMMIT), run $env(RUN)."
puts $stream "#"
puts $stream "# Port budgets count from the clock arrival at the register named by"
puts $stream "# -reference_pin, the one nearest the clock's mean arrival at this"
puts $stream "# corner. Its rising edge arrives, in ns after the clock tree:"
foreach row $arrivals {
    puts $stream $row
}
if {![llength $arrivals]} {
    puts $stream "#   nowhere, since every budget counts from the ideal clock edge"
}
puts $stream [join $kept "\n"]
close $stream
puts "[file tail $output]: [dict size $references] reference registers"
