# ----------------------------------------------------------------------------
# handoff_compare.tcl : hand-off slack against sign-off's
# ----------------------------------------------------------------------------

package require json

lassign $argv report records_dir
set tolerance 0.010
set modes     {func shift mbist}
set corners   {slow slow_1p08V_125C fast fast_1p32V_m40C}

set figures {}
if {[catch {
    set stream [open $report]
    set figures [dict get [json::json2dict [read $stream]] figures]
    close $stream
} message]} {
    puts "no sign-off figures in $report: $message"
}

# ---------------------------------------------------------------- table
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

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "hand-off check: $verdict ($failed of [expr {[llength $modes] * [llength $corners] / 2}] runs off by more than [format %.3f $tolerance] ns or incomplete)"
exit [expr {$failed ? 1 : 0}]
