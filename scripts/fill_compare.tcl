# ----------------------------------------------------------------------------
# fill_compare.tcl : slack with and without fill, and verdict
# ----------------------------------------------------------------------------

lassign $argv level dir modes corners
set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc read_text {file} {
    if {![file exists $file]} { return "" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# ---------------------------------------------------------------- fill shapes
# The shapes written from the GDS must all stand in the extracted database.
set written ""
regexp {wrote \S+: (\d+) fill shapes} [read_text $dir/fill.log] -> written
set loaded ""
regexp {fill shapes in the database: (\d+)} [read_text $dir/filled.log] -> loaded
if {$written eq ""} {
    fault "no count of fill shapes from the GDS"
} elseif {$written == 0} {
    fault "no fill shape was read"
} elseif {$loaded eq ""} {
    fault "no count of fill shapes in the extracted database"
} elseif {$written != $loaded} {
    fault "$written fill shapes written, $loaded in the database"
}

# ---------------------------------------------------------------- capacitance
# Nominal totals of the signal nets in pF. Fill that reached the extractor
# raises the ground capacitance.
proc capacitance {file} {
    if {[regexp {nominal capacitance: ground ([0-9.]+) pF, coupling ([0-9.]+) pF} [read_text $file] -> ground coupling]} {
        return [list $ground $coupling]
    }
    return ""
}

set before [capacitance $dir/unfilled.log]
set after [capacitance $dir/filled.log]
if {$before eq "" || $after eq ""} {
    fault "no capacitance totals"
} elseif {[lindex $after 0] <= [lindex $before 0]} {
    fault "ground capacitance did not rise, so the fill did not reach the extractor"
}

# The net that gains the most ground capacitance, in fF.
proc net_table {file} {
    set table [dict create]
    foreach line [split [read_text $file] \n] {
        if {[llength $line] == 3} { dict set table [lindex $line 0] [lrange $line 1 2] }
    }
    return $table
}

set gainer ""
set unfilled_nets [net_table $dir/unfilled.nets]
set filled_nets [net_table $dir/filled.nets]
set most 0.0
dict for {net values} $filled_nets {
    if {![dict exists $unfilled_nets $net]} continue
    set gain [expr {[lindex $values 0] - [lindex [dict get $unfilled_nets $net] 0]}]
    if {$gain > $most} {
        set most $gain
        set gainer [list $net {*}[dict get $unfilled_nets $net] {*}$values]
    }
}

# ---------------------------------------------------------------- slack
set number {^-?[0-9]+\.[0-9]+$}
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set slack [dict create]
        foreach variant {unfilled filled} {
            set record $dir/${mode}_${corner}_$variant.txt
            set fields [split [string trim [read_text $record]]]
            set fields [lsearch -all -inline -not $fields {}]
            if {[llength $fields] != 5 || [lindex $fields 0] ne $mode || [lindex $fields 1] ne $corner
                || ![regexp $number [lindex $fields 3]] || ![regexp $number [lindex $fields 4]]} {
                fault "$mode $corner $variant: no record"
                continue
            }
            dict set slack $variant [lrange $fields 3 4]
        }
        if {[dict size $slack] != 2} {
            lappend rows [format "%-6s %-5s %s" $mode $corner "did not complete"]
            continue
        }
        lassign [dict get $slack unfilled] setup_before hold_before
        lassign [dict get $slack filled] setup_after hold_after
        lappend rows [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $mode $corner \
            $setup_before $setup_after [expr {$setup_after - $setup_before}] \
            $hold_before $hold_after [expr {$hold_after - $hold_before}]]
        if {$setup_after < 0} { fault "$mode $corner: setup slack with fill [format %.3f $setup_after] ns" }
        if {$hold_after < 0} { fault "$mode $corner: hold slack with fill [format %.3f $hold_after] ns" }
    }
}

# ---------------------------------------------------------------- report
puts "Slack of $level in ns without and with metal fill, fill grounded."
if {$written ne "" && $loaded ne ""} {
    puts "Fill shapes: $written from the GDS, $loaded in the extracted database."
}
if {$before ne "" && $after ne ""} {
    puts [format "Nominal capacitance in pF: ground %.1f to %.1f, coupling %.1f to %.1f." \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
if {$gainer ne ""} {
    lassign $gainer net ground_before coupling_before ground_after coupling_after
    puts [format "Largest gain: %s, ground %.2f to %.2f fF, coupling %.2f to %.2f fF." \
        $net $ground_before $ground_after $coupling_before $coupling_after]
}
puts ""
puts [format "%-6s %-5s %9s %9s %9s %9s %9s %9s" mode corner setup filled change hold filled change]
foreach row $rows {
    puts $row
}
puts ""
foreach text $faults {
    puts "FAIL: $text"
}
if {[llength $faults]} {
    puts "fill timing $level: FAIL"
    exit 1
}
puts "fill timing $level: PASS"
