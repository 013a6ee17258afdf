# ----------------------------------------------------------------------------
# flat_timing.tcl : timing across the hierarchy, one mode and corner
# ----------------------------------------------------------------------------

set root     [file dirname [file dirname [file normalize [info script]]]]
set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set part_dir $env(PART_DIR)
set top_dir  $env(TOP_DIR)
set out_dir  $env(OUT_DIR)
set mode     $env(MODE)
set corner   $env(CORNER)

file mkdir $out_dir
set_thread_count $env(THREADS)

# ---------------------------------------------------------------- libraries
# One corner a session. The partition is read as its netlist, never as its
# timing view, so that its own cells and wires are timed. Cells take the flow
# platform's Liberty and the wires each corner's parasitics, as at sign-off.
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set cell_corner  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner  [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# ---------------------------------------------------------------- netlists and parasitics
# The hierarchy is kept, so that each copy takes the partition's parasitics
# under its own instance name.
read_verilog $part_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design -hier lsf_top

set partitions {}
foreach instance [[ord::get_db_block] getModInsts] {
    if {[string match lsf_part* [[$instance getMaster] getName]]} { lappend partitions [$instance getName] }
}
set partitions [lsort $partitions]

read_spef $top_dir/6_final.$corner.spef
foreach partition $partitions {
    read_spef -path $partition $part_dir/6_final.$corner.spef
}

# ---------------------------------------------------------------- partition facts
# The banks' BIST enable and the spine budget stand in the partition's own
# constraints, which the top's do not reach. The partition's file for the
# mode is read in a child interpreter whose constraint commands only note
# those two values, so that they are written once.
proc partition_facts {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream

    set reader [interp create]
    $reader eval {
        set facts [dict create bank_bist_enable {} spine_budget {}]
        foreach command {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load
                         set_output_delay set_max_delay set_false_path source} {
            proc $command args {}
        }
        foreach kind {ports pins cells clocks} {
            proc get_$kind args "list $kind {*}\$args"
        }
        proc all_inputs {} { list ports * }
        proc all_outputs {} { list ports * }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc set_input_delay args {
            set objects [lindex $args end]
            set at [lsearch -exact $args -max]
            if {$at >= 0 && [lindex $objects 0] eq "ports" && "smp_*" in [lindex $objects 1]} {
                dict set ::facts spine_budget [lindex $args $at+1]
            }
        }
        proc set_case_analysis {value objects} {
            if {[string match "*A_BIST_EN*" $objects]} { dict set ::facts bank_bist_enable $value }
        }
    }
    $reader eval $text
    set facts [$reader eval { set facts }]
    interp delete $reader
    if {[dict get $facts spine_budget] eq ""} { error "no spine budget in $file" }
    return $facts
}

set facts [partition_facts $root/constraints/lsf_part.$mode.sdc]

# ---------------------------------------------------------------- constraints
# The mode's constraints bring the 5% derates, early and late on cells and
# wires, so none are added here. The tree is built, so the port budgets
# count from the propagated arrival.
set ::clock_tree_built 1
read_sdc $root/constraints/lsf_top.$mode.sdc
set_propagated_clock [all_clocks]

# The banks' BIST enable is held the way the partition's constraints hold it.
set bank_bist_enable [dict get $facts bank_bist_enable]
if {$bank_bist_enable ne ""} {
    set banks [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
    set_case_analysis $bank_bist_enable [get_pins -of_objects $banks -filter "name == A_BIST_EN"]
}

# ---------------------------------------------------------------- boundary pins
set spine_ports {smp_* cfg_* bist_*}
set boundary [dict create]
foreach partition $partitions {
    foreach direction {input output} {
        set pins {}
        set spine {}
        foreach pin [get_pins -filter "direction == $direction" $partition/*] {
            set name [get_property $pin name]
            if {$name eq "clk"} continue
            lappend pins $pin
            foreach pattern $spine_ports {
                if {[string match $pattern $name]} { lappend spine $pin; break }
            }
        }
        dict set boundary $partition $direction $pins
        dict set boundary $partition spine_$direction $spine
    }
}

# ---------------------------------------------------------------- slack
# Worst slack over every path group, empty where no path is constrained.
proc worst {side args} {
    set slack ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return $slack
}

proc lowest {values} {
    set values [lsearch -all -inline -not $values {}]
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::min {*}$values]
}

proc figure {value} {
    if {$value eq ""} { return none }
    return [format %.3f $value]
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set crossing [dict create]
foreach partition $partitions {
    foreach direction {input output} {
        set pins [dict get $boundary $partition $direction]
        foreach side {max min} {
            dict set crossing $partition $direction $side [worst $side -through $pins]
        }
    }
}

proc crossing_worst {direction side} {
    global crossing partitions
    lowest [lmap partition $partitions { dict get $crossing $partition $direction $side }]
}

# ---------------------------------------------------------------- budgets
# The partition's constraints give its spine ports their input and output
# delay from the mean clock arrival at its own flops. Across the hierarchy
# the top may therefore take up to that budget before an input port, and the
# partition up to the rest of the period before an output port.
set period [get_property [get_clocks clk] period]
set spine_delay [dict get $facts spine_budget]
set output_budget [expr {$period - $spine_delay}]

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

proc pin_arrivals {pins} {
    set earliest ""
    set latest ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {[string is double -strict $early] && ($earliest eq "" || $early < $earliest)} { set earliest $early }
            if {[string is double -strict $late] && ($latest eq "" || $late > $latest)} { set latest $late }
        }
    }
    list $earliest $latest
}

set flops {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_memory]} { lappend flops $pin }
}

set budgets {}
foreach partition $partitions {
    set mean [mean_arrival [lmap pin $flops { if {![string match $partition/* [get_full_name $pin]]} continue; set pin }]]
    lassign [pin_arrivals [dict get $boundary $partition spine_input]] input_early input_late
    lassign [pin_arrivals [dict get $boundary $partition spine_output]] output_early output_late
    lappend budgets [list $partition $mean \
        [expr {$input_late - $mean}] [expr {$input_early - $mean}] \
        [expr {$output_late - $mean}] [expr {$output_early - $mean}]]
}

# ---------------------------------------------------------------- report
set report $out_dir/flat_${mode}_$corner.rpt
set stream [open $report w]
puts $stream "Flat timing of lsf_top with [llength $partitions] partition netlists, mode $mode, corner $corner"
puts $stream "Top:       $top_dir/6_final.v, 6_final.$corner.spef"
puts $stream "Partition: $part_dir/6_final.v, 6_final.$corner.spef, at [join $partitions {, }]"
puts $stream ""
puts $stream [format "%-34s %10s %10s" Figure Setup Hold]
puts $stream [format "%-34s %10s %10s" "Worst slack (ns)" [figure $setup_wns] [figure $hold_wns]]
puts $stream [format "%-34s %10s %10s" "Total negative slack (ns)" [figure $setup_tns] [figure $hold_tns]]
foreach partition $partitions {
    foreach direction {input output} label {"spine to" "to spine from"} {
        puts $stream [format "%-34s %10s %10s" "Worst slack $label $partition" \
            [figure [dict get $crossing $partition $direction max]] [figure [dict get $crossing $partition $direction min]]]
    }
}
puts $stream ""
puts $stream "Spine ports against the partition's budgets, in ns from the mean clock"
puts $stream "arrival at the partition's flops (input at most [format %.2f $spine_delay],"
puts $stream "output at most [format %.2f $output_budget], both at least 0)."
puts $stream ""
puts $stream [format "%-8s %9s %9s %9s %9s %9s" Instance Clock "In late" "In early" "Out late" "Out early"]
foreach line $budgets {
    puts $stream [format "%-8s %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$line]
}
puts $stream ""
close $stream

set spine_inputs [concat {*}[lmap partition $partitions { dict get $boundary $partition input }]]
set spine_outputs [concat {*}[lmap partition $partitions { dict get $boundary $partition output }]]
report_parasitic_annotation >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 >> $report
report_checks -through $spine_inputs -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -through $spine_inputs -path_delay min -group_path_count 3 -digits 3 >> $report
report_checks -through $spine_outputs -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -through $spine_outputs -path_delay min -group_path_count 3 -digits 3 >> $report

# ---------------------------------------------------------------- record
# One line for the summary, written last, so that a session that stops
# early leaves none.
set record $out_dir/flat_${mode}_$corner.txt
set stream [open $record w]
puts $stream [format "%-6s %-5s %8s %8s %8s %8s %8s %8s %8s %8s" $mode $corner \
    [figure $setup_wns] [figure $setup_tns] [figure $hold_wns] [figure $hold_tns] \
    [figure [crossing_worst input max]] [figure [crossing_worst input min]] \
    [figure [crossing_worst output max]] [figure [crossing_worst output min]]]
close $stream
puts "flat timing: [file tail $record]"

# ---------------------------------------------------------------- clock tree
if {$mode eq "func"} {
    set level flat
    source $root/scripts/clock_tree.tcl
}
