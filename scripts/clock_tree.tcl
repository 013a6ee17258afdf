# ----------------------------------------------------------------------------
# clock_tree.tcl : clock insertion delay and skew by level
# ----------------------------------------------------------------------------

# Run alone, the script loads one level's routed database with the flow's own
# settings. Sourced by flat_timing.tcl, it measures the flat design already
# loaded there, with level set to flat.
if {![info exists level]} {
    set level $env(LEVEL)
    source $env(FLOW_DIR)/$level/setup.tcl
    load_stage 6_final
    read_spef $build/6_final.$corner.spef
    set out_dir $env(OUT_DIR)
    file mkdir $out_dir
}

# ---------------------------------------------------------------- sinks
# Clock pins by clock and by where they sit. The SRAMs count as registers to
# the timer and are taken apart from the flops. Registers on the falling edge
# are left out, because their arrival counts from the other edge.
proc sink_place {level name} {
    if {$level eq "lsf_part" || [string match u_part*/* $name]} { return partition }
    return top
}

proc clock_sinks {level} {
    set groups [dict create]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
            set place [sink_place $level [get_full_name $pin]]
            dict lappend groups "$clock_name {$place flops}" $pin
        }
    }
    foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
        set pin [get_pins [get_full_name $cell]/A_CLK]
        set place [sink_place $level [get_full_name $cell]]
        foreach clock [get_property $pin clocks] {
            dict lappend groups "[get_name $clock] {$place SRAMs}" $pin
        }
    }
    if {$level ne "lsf_top"} { return $groups }
    foreach cell [get_cells * -filter "ref_name == lsf_part"] {
        set pin [get_pins [get_full_name $cell]/clk]
        foreach clock [get_property $pin clocks] {
            dict lappend groups "[get_name $clock] {partition pins}" $pin
        }
    }
    return $groups
}

# ---------------------------------------------------------------- arrivals
# Earliest early and latest late arrival of the rising edge, and the mean and
# spread of each pin's midpoint between the two, derates included.
proc arrival_figures {pins} {
    set earliest ""
    set latest ""
    set middles {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
        lappend middles [expr {($early + $late) / 2.0}]
    }
    if {![llength $middles]} { return [list [llength $pins] 0 "" "" "" ""] }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    return [list [llength $pins] [llength $middles] $earliest $latest $mean $spread]
}

# ---------------------------------------------------------------- table
set clock_table $out_dir/clock_tree_${level}_$corner.txt
set stream [open $clock_table w]
set means [dict create]
dict for {key pins} [clock_sinks $level] {
    lassign $key clock_name group
    lassign [arrival_figures $pins] count timed earliest latest mean spread
    if {$timed == 0} {
        puts $stream [format "%-8s %-5s %-5s %-16s %6d %6d  no arrival" $level $corner $clock_name $group $count $timed]
        continue
    }
    dict set means $clock_name $group $mean
    puts $stream [format "%-8s %-5s %-5s %-16s %6d %6d %8.3f %8.3f %8.3f %8.3f" \
        $level $corner $clock_name $group $count $timed $earliest $latest $mean $spread]
}

# The offset between the partitions' flops and the top's flops shows whether
# the top's tree drove the partition pins early by their insertion delay.
if {$level eq "flat"} {
    foreach clock_name [dict keys $means] {
        if {![dict exists $means $clock_name {partition flops}] || ![dict exists $means $clock_name {top flops}]} continue
        set offset [expr {[dict get $means $clock_name {partition flops}] - [dict get $means $clock_name {top flops}]}]
        puts $stream [format "%-8s %-5s %-5s %-16s %8.3f" $level $corner $clock_name offset $offset]
    }
}
close $stream
puts "clock tree: [file tail $clock_table]"
