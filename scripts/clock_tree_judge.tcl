# ----------------------------------------------------------------------------
# clock_tree_judge.tcl : clock-tree figures against their targets
# ----------------------------------------------------------------------------

# Records in the order of CLOCK_RECORDS in timing.mk
lassign $argv liberty part_slow top_slow top_fast flat_slow flat_fast

set spread_limit      $env(CLOCK_SPREAD_MAX)
set pin_limit         $env(CLOCK_PIN_SPREAD_MAX)
set offset_limit      $env(CLOCK_OFFSET_MAX)
set capacitance_limit $env(CLOCK_PIN_CAP_MAX)
set part_latest_limit $env(CLOCK_PART_LATEST_BELOW)
set top_latest_limit  $env(CLOCK_TOP_LATEST_BELOW)
set clock_port        $env(CLOCK_PORT)
set macro_counts      [dict create lsf_part $env(CLOCK_PART_MACROS) lsf_top $env(CLOCK_TOP_MACROS) \
                           flat $env(CLOCK_FLAT_MACROS)]

set faults {}
set misses {}
set rows {}
set arrivals {}
set macros {}

proc fault {text} {
    lappend ::faults $text
}

proc number {value} {
    string is double -strict $value
}

# ---------------------------------------------------------------- records
# Every line of a record must parse, and every record must be there.
proc read_record {file} {
    global arrivals
    set lines [dict create]
    if {![file exists $file]} {
        fault "no record [file tail $file], so its run did not complete"
        return $lines
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach line [split [string trim $text] \n] {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            arrival {
                lassign $fields - level corner clock owner kind count earliest latest mean spread
                if {[llength $fields] != 13 || ![string is integer -strict $count]
                    || ![number $earliest] || ![number $latest] || ![number $mean] || ![number $spread]} {
                    fault "unparsed line in [file tail $file]: $line"
                    continue
                }
                dict set lines "$clock $owner $kind" [list $count $earliest $latest $mean $spread \
                    [lindex $fields 11] [lindex $fields 12]]
                lappend arrivals [lrange $fields 1 10]
            }
            macro {
                if {[llength $fields] != 7} {
                    fault "unparsed line in [file tail $file]: $line"
                    continue
                }
                dict lappend lines macros [lrange $fields 1 end]
            }
            offset {
                lassign $fields - level corner clock partition_mean top_mean offset
                if {[llength $fields] != 7 || ![number $partition_mean] || ![number $top_mean] || ![number $offset]} {
                    fault "unparsed line in [file tail $file]: $line"
                    continue
                }
                dict set lines "$clock offset" [list $partition_mean $top_mean $offset]
            }
            default {
                fault "unparsed line in [file tail $file]: $line"
            }
        }
    }
    return $lines
}

proc figure {lines key} {
    if {![dict exists $lines $key]} {
        fault "no $key line"
        return ""
    }
    dict get $lines $key
}

# One table row, and a fault where it misses
proc row {name level corner value target pass {note ""}} {
    if {$value eq ""} {
        set shown missing
        set pass 0
    } else {
        set shown [format %.3f $value]
    }
    set result [expr {$pass ? "PASS" : "FAIL"}]
    lappend ::rows [format "%-16s %-8s %-6s %9s  %-12s %-5s %s" $name $level $corner $shown $target $result $note]
    if {!$pass && $value ne ""} { lappend ::misses $name "$name $level $corner $shown against $target" }
}

set records [dict create]
foreach {name file} [list part_slow $part_slow top_slow $top_slow top_fast $top_fast flat_slow $flat_slow flat_fast $flat_fast] {
    dict set records $name [read_record $file]
}

# ---------------------------------------------------------------- spread and insertion
# Own flops of each level on the slow corner. Insertion is judged by the
# latest arrival, which must fall below the figure of release 1.1.
foreach {level record owner latest_limit} [list lsf_part part_slow partition $part_latest_limit lsf_top top_slow top $top_latest_limit] {
    lassign [figure [dict get $records $record] "clk $owner flops"] count earliest latest mean spread first last
    if {$count eq ""} {
        row flop_spread $level slow "" "<=$spread_limit" 0
        row insertion $level slow "" "<$latest_limit" 0
        continue
    }
    row flop_spread $level slow $spread "<=$spread_limit" [expr {$spread <= $spread_limit}] "latest $last"
    row insertion $level slow $latest "<$latest_limit" [expr {$latest < $latest_limit}] \
        [format "range %.3f to %.3f" $earliest $latest]
}

# ---------------------------------------------------------------- partition pins
foreach corner {slow fast} {
    lassign [figure [dict get $records top_$corner] "clk partition pins"] count earliest latest mean spread first last
    if {$count eq ""} {
        row pin_spread lsf_top $corner "" "<=$pin_limit" 0
    } elseif {$count != 4} {
        row pin_spread lsf_top $corner $spread "<=$pin_limit" 0 "$count partition pins, not 4"
    } else {
        row pin_spread lsf_top $corner $spread "<=$pin_limit" [expr {$spread <= $pin_limit}] "latest $last"
    }
}

# ---------------------------------------------------------------- mean offset
foreach corner {slow fast} {
    lassign [figure [dict get $records flat_$corner] "clk offset"] partition_mean top_mean offset
    if {$offset eq ""} {
        row mean_offset flat $corner "" "+-$offset_limit" 0
        continue
    }
    row mean_offset flat $corner $offset "+-$offset_limit" [expr {abs($offset) <= $offset_limit}] \
        [format "partition %.3f, top %.3f" $partition_mean $top_mean]
}

# ---------------------------------------------------------------- macro clock pins
# Every record lists each macro of its level, the flat ones all 16. A_BIST_CLK
# must be on the net of A_CLK. The fast records repeat the slow ones and are
# judged without rows of their own.
foreach {record level} {part_slow lsf_part top_slow lsf_top top_fast lsf_top flat_slow flat flat_fast flat} {
    set corner [lindex [split $record _] 1]
    set found [expr {[dict exists [dict get $records $record] macros] ? [dict get $records $record macros] : {}}]
    set expected [dict get $macro_counts $level]
    if {[llength $found] != $expected} {
        fault "macro_clock $level $corner lists [llength $found] macros, not $expected"
    }
    foreach macro $found {
        lassign $macro - - name master clock_net bist_net
        set pass [expr {$clock_net ne "-" && $bist_net eq $clock_net}]
        if {$corner eq "slow"} {
            lappend macros [list $level $name $master $clock_net $bist_net [expr {$pass ? "PASS" : "FAIL"}]]
        }
        if {!$pass} {
            fault "macro_clock $level $corner $name: A_CLK on $clock_net, A_BIST_CLK on $bist_net"
        }
    }
}

# ---------------------------------------------------------------- pin capacitance
# The view gives capacitance in pF. The first capacitance of the clock pin's
# group is its own, ahead of any timing group.
set capacitance ""
set pin_pattern {pin\s*\(\s*"?@"?\s*\)\s*\{[^{}]*\mcapacitance\s*:\s*([^;\s]+)\s*;}
if {![file exists $liberty]} {
    fault "no Liberty view $liberty"
} else {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    if {![regexp -nocase -line {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
        fault "$liberty does not give capacitance in pF"
    } elseif {![regexp [string map [list @ $clock_port] $pin_pattern] $text -> capacitance] || ![number $capacitance]} {
        fault "no capacitance of pin $clock_port in $liberty"
        set capacitance ""
    }
}
row clk_capacitance lsf_part slow $capacitance "<=$capacitance_limit" \
    [expr {$capacitance ne "" && $capacitance <= $capacitance_limit}] [file tail $liberty]

# ---------------------------------------------------------------- report
puts "Clock-tree figures against the release 1.3 targets, in ns and pF."
puts ""
puts [format "%-16s %-8s %-6s %9s  %-12s %-5s %s" figure level corner measured target result note]
puts [join $rows \n]
puts ""
puts "Clock arrivals, midpoints of early and late in ns."
puts ""
puts [format "%-8s %-6s %-5s %-9s %-6s %6s %8s %8s %8s %8s" level corner clock owner sinks count earliest latest mean spread]
foreach line $arrivals {
    puts [format "%-8s %-6s %-5s %-9s %-6s %6s %8s %8s %8s %8s" {*}$line]
}
puts ""
puts "Macro clock pins, the nets of A_CLK and A_BIST_CLK at the slow corner."
puts ""
set name_width [tcl::mathfunc::max 5 {*}[lmap macro $macros { string length [lindex $macro 1] }]]
set net_width [tcl::mathfunc::max 10 {*}[lmap macro $macros { string length [lindex $macro 3] }]]
set macro_format "%-8s %-${name_width}s %-31s %-${net_width}s %-${net_width}s %s"
puts [format $macro_format level macro master A_CLK A_BIST_CLK result]
foreach macro $macros {
    puts [format $macro_format {*}$macro]
}
puts ""

# ---------------------------------------------------------------- open items
# A miss whose figure has a row in the pending list is open, not failed. A
# row under which nothing misses is stale and fails. A missing record or an
# unparsed line is never open.
set pending_keys {flop_spread clock_skew insertion clock_insertion pin_spread clock_pins \
                  mean_offset clock_offset clk_capacitance clock_pin_load}
set listed {}
if {[info exists env(CLOCK_PENDING)]} {
    if {![file exists $env(CLOCK_PENDING)]} {
        fault "no pending list $env(CLOCK_PENDING)"
    } else {
        set stream [open $env(CLOCK_PENDING)]
        foreach line [split [read $stream] \n] {
            if {[regexp {^(\S+)\s} $line -> key] && $key in [dict values $pending_keys]} { lappend listed $key }
        }
        close $stream
    }
}
set open {}
set missed_keys {}
foreach {name text} $misses {
    set key [dict get $pending_keys $name]
    lappend missed_keys $key
    if {$key in $listed} {
        lappend open "$text (pending as $key)"
    } else {
        fault $text
    }
}
foreach key $listed {
    if {$key ni $missed_keys} { fault "pending row $key lists no miss" }
}

foreach text $open {
    puts "OPEN: $text"
}
foreach text $faults {
    puts "FAIL: $text"
}
if {[llength $faults]} {
    puts "clock tree: FAIL"
    exit 1
}
if {[llength $open]} {
    puts "clock tree: OPEN, every miss is in the pending list"
    exit 0
}
puts "clock tree: PASS"
