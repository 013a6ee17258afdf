# ----------------------------------------------------------------------------
# clock_tree.tcl : clock arrival, spread and insertion by level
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

# ---------------------------------------------------------------- partitions
# Partitions are found by their master, as hierarchical instances in the flat
# design and as block cells at the top alone.
if {$level eq "lsf_part"} {
    set partitions {}
} elseif {![info exists partitions]} {
    set partitions [lsort [lmap cell [get_cells * -filter "ref_name == lsf_part"] { get_full_name $cell }]]
}

proc owner {name} {
    global level partitions
    if {$level eq "lsf_part"} { return partition }
    foreach partition $partitions {
        if {[string match $partition/* $name]} { return partition }
    }
    return top
}

# ---------------------------------------------------------------- sinks
# Flops are the rising-edge registers of each clock. SRAMs and clock gates
# are taken apart, and so are block cells, whose own flops count in the flat
# design only.
proc clock_sinks {} {
    global level partitions
    set groups [dict create]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_memory]} {
                set kind SRAMs
            } elseif {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
                continue
            } else {
                set kind flops
            }
            dict lappend groups [list $clock_name [owner [get_full_name $pin]] $kind] $pin
        }
    }
    if {$level ne "lsf_top"} { return $groups }

    # Partition clock pins, whatever their name or place
    foreach partition $partitions {
        foreach pin [get_pins $partition/* -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                dict lappend groups [list [get_name $clock] partition pins] $pin
            }
        }
    }
    return $groups
}

# ---------------------------------------------------------------- arrivals
# A pin's arrival is the midpoint of its early and late arrival of the rising
# edge, derates included. A pin without both fails the run.
proc arrival_figures {pins} {
    set earliest ""
    set latest ""
    set sum 0.0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set middle [expr {($early + $late) / 2.0}]
        set sum [expr {$sum + $middle}]
        if {$earliest eq "" || $middle < [lindex $earliest 0]} { set earliest [list $middle [get_full_name $pin]] }
        if {$latest eq "" || $middle > [lindex $latest 0]} { set latest [list $middle [get_full_name $pin]] }
    }
    set mean [expr {$sum / [llength $pins]}]
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    return [list [llength $pins] [lindex $earliest 0] [lindex $latest 0] $mean $spread [lindex $earliest 1] [lindex $latest 1]]
}

# ---------------------------------------------------------------- macro clock pins
# The Liberty times A_DOUT from A_CLK alone, so A_BIST_CLK must share its net
# or a BIST read would lose the bank's clock lead unseen. A pin without a net
# is recorded as -.
proc pin_net {cell pin_name} {
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    if {![llength $pin]} { return - }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return - }
    get_full_name $net
}

proc macro_lines {} {
    global level corner
    set lines {}
    foreach cell [get_cells -hierarchical * -filter is_memory] {
        lappend lines [format "macro   %-8s %-5s %s %s %s %s" $level $corner [get_full_name $cell] \
            [get_property $cell ref_name] [pin_net $cell A_CLK] [pin_net $cell A_BIST_CLK]]
    }
    lsort $lines
}

# ---------------------------------------------------------------- record
# One line a clock and group: count, earliest, latest, mean and spread of the
# arrivals in ns, then the earliest and latest pin, and one line a macro with
# the nets of its two clock pins. The record is written last and whole, so
# that a session that stops early leaves none.
set lines {}
set means [dict create]
dict for {key pins} [clock_sinks] {
    lassign $key clock_name owner kind
    lassign [arrival_figures $pins] count earliest latest mean spread first last
    dict set means $clock_name "$owner $kind" $mean
    lappend lines [format "arrival %-8s %-5s %-5s %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %s %s" \
        $level $corner $clock_name $owner $kind $count $earliest $latest $mean $spread $first $last]
}

# The partitions' flops against the top's own show whether the top's tree
# drives the partition pins early by exactly their insertion delay.
if {$level eq "flat"} {
    set partition_mean [dict get $means clk {partition flops}]
    set top_mean [dict get $means clk {top flops}]
    lappend lines [format "offset  %-8s %-5s %-5s %8.3f %8.3f %8.3f" $level $corner clk \
        $partition_mean $top_mean [expr {$partition_mean - $top_mean}]]
}

lappend lines {*}[macro_lines]

set clock_table $out_dir/clock_tree_${level}_$corner.txt
set stream [open $clock_table.part w]
puts $stream [join $lines \n]
close $stream
file rename -force $clock_table.part $clock_table
puts "clock tree: [file tail $clock_table]"
