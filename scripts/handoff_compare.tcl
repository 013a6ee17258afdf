# ----------------------------------------------------------------------------
# handoff_compare.tcl : hand-off slack against sign-off's on the same files
# ----------------------------------------------------------------------------

package require json

# Arguments: the sign-off run's folder, the folder of the check records (or
# "-" to check the files alone), and the files that the slack depends on.
set files [lassign $argv run records_dir]
set report    [file join $run report.json]
set tolerance 0.010
set modes     {func shift mbist}
set corners   {slow slow_1p08V_125C fast fast_1p32V_m40C}

set data {}
if {[catch {
    set stream [open $report]
    set data [json::json2dict [read $stream]]
    close $stream
} message]} {
    puts "no sign-off report in $run: $message"
}
foreach {key variable default} {name name ? verdict run_verdict ? figures figures {} inputs inputs {} not_run not_run {}} {
    set $variable [expr {[dict exists $data $key] ? [dict get $data $key] : $default}]
}

# ---------------------------------------------------------------- inputs
# A file counts as read when its hash is among the run's inputs, whatever
# path the configuration gave it, so that a run of the top's configuration
# serves a copy of the same layout too.
puts "Files of the hand-off views against the inputs of sign-off run $run ($name, $run_verdict)."

set inputs_failed 0
set hashes [dict values $inputs]
foreach file $files {
    if {![file exists $file]} {
        incr inputs_failed
        puts [format "  MISSING  %s" $file]
        continue
    }
    set hash [lindex [exec sha256sum $file] 0]
    if {$hash in $hashes} {
        puts [format "  same     %s" $file]
        continue
    }
    incr inputs_failed
    set read [expr {[dict exists $inputs $file] ? "another version of it" : "no file of its hash"}]
    puts [format "  DIFFERS  %s: the run read %s" $file $read]
}
set untimed [expr {![dict size $inputs] || "slack" in $not_run}]
if {$untimed} { puts "  UNTIMED  the run has no slack check" }

if {$records_dir eq "-"} {
    exit [expr {$inputs_failed || $untimed ? 1 : 0}]
}

# ---------------------------------------------------------------- table
puts ""
puts "Worst slack in ns of the hand-off views of lsf_top against sign-off's ($report)."
puts [format "%-6s %-5s %9s %9s %8s %9s %9s %8s  %s" mode corner setup signoff diff hold signoff diff result]

set failed 0
foreach mode $modes {
    foreach {corner signoff_corner} $corners {
        set record [file join $records_dir check_${mode}_$corner.txt]
        set row [list $mode $corner]
        set faults {}
        if {[catch {
            set stream [open $record]
            set line [string trim [read $stream]]
            close $stream
        }] || [llength $line] != 8} {
            lappend faults "no record"
            set line {}
        }
        lassign $line - - setup hold ports nets missing supplies
        if {$line ne "" && $missing != 0} { lappend faults "$missing drivers not annotated" }

        foreach side {setup hold} {
            set value [expr {$line eq "" ? "" : [set $side]}]
            set key ${side}_slack_${mode}_${signoff_corner}_ns
            set reference [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
            if {$reference eq ""} { lappend faults "no sign-off $side figure" }
            if {$value ne "" && $reference ne ""} {
                set difference [expr {$value - $reference}]
                if {abs($difference) > $tolerance} { lappend faults "$side differs by [format %.4f $difference]" }
                lappend row [format %.4f $value] [format %.4f $reference] [format %+.4f $difference]
            } else {
                lappend row [expr {$value eq "" ? "none" : [format %.4f $value]}] \
                    [expr {$reference eq "" ? "none" : [format %.4f $reference]}] -
            }
        }
        if {[llength $faults]} { incr failed }
        lappend row [expr {[llength $faults] ? "FAIL: [join $faults {, }]" : "ok"}]
        puts [format "%-6s %-5s %9s %9s %8s %9s %9s %8s  %s" {*}$row]
    }
}

set runs [expr {[llength $modes] * [llength $corners] / 2}]
set passed [expr {!$failed && !$inputs_failed && !$untimed}]
puts "hand-off check: [expr {$passed ? "PASS" : "FAIL"}] ($inputs_failed of [llength $files] files not as sign-off read them,\
    $failed of $runs runs off by more than [format %.3f $tolerance] ns or incomplete)"
exit [expr {$passed ? 0 : 1}]
