# ----------------------------------------------------------------------------
# targets.tcl : clock arrival targets at the partitions' flops
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- arrivals
# Mean midpoint of early and late rising clk arrival, by corner
proc mean_arrival {pins} {
    global corners
    lmap name $corners {
        set sum 0.0
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $name -digits 4 $pin }
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no clk arrival at [get_full_name $pin] in corner $name"
            }
            set sum [expr {$sum + ($early + $late) / 2.0}]
        }
        expr {$sum / [llength $pins]}
    }
}

proc rise_slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 4 $pin }
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> least greatest]} {
        error "no rising slew at [get_full_name $pin] in corner $scene"
    }
    return $greatest
}

# ---------------------------------------------------------------- partition flops
# The partition's view gives its mean flop insertion for an ideal edge at
# the clk pin. The slew of the stub adds delay in the partition's clock input
# buffer, which the view's clock-to-output arcs carry as their rise in the
# input-slew index. That rise is taken from the first rising arc of clk,
# first load column, and added at the pin's measured slew.
proc view_slew_delay {file slew} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set templates [dict create]
    set related ""
    set table ""
    set delays {}
    foreach line $lines {
        if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
        if {[regexp {variable_1 : (\w+);} $line -> variable]} { dict set templates $template variable $variable }
        if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index] && ![dict exists $templates $template index]} {
            dict set templates $template index [split $index ,]
        }
        if {[regexp {related_pin : "(\w+)";} $line -> related]} continue
        if {$table eq "" && $related eq "clk" && [regexp {timing_type : rising_edge;} $line]} { set table armed }
        if {$table eq "armed" && [regexp {cell_rise\((\w+)\)} $line -> table]} continue
        if {$table ni {"" armed} && [regexp {"([-0-9.eE]+)[,"]} $line -> value]} {
            lappend delays $value
            if {[string match *)* $line]} break
        }
    }
    if {$table in {"" armed} || [dict get $templates $table variable] ne "input_net_transition"} {
        error "no clk rising arc indexed by input slew in $file"
    }
    set index [dict get $templates $table index]
    if {[llength $index] != [llength $delays] || [lindex $index 0] != 0} {
        error "clk arc table in $file does not start at an ideal edge"
    }
    for {set row 1} {$row < [llength $index] - 1 && [lindex $index $row] < $slew} {incr row} {}
    set x0 [lindex $index $row-1]
    set x1 [lindex $index $row]
    set y0 [lindex $delays $row-1]
    set y1 [lindex $delays $row]
    expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0) - [lindex $delays 0]}
}

# Mean arrival of the partitions' flops by corner: pin midpoint, view
# insertion and, with slew set, the slew's share
proc partition_targets {{slew 1}} {
    global corners block_views part_master reports
    set pins [get_pins -of_objects [get_cells * -filter "ref_name == $part_master"] -filter "name == clk"]
    if {[llength $pins] != 4} { error "found [llength $pins] partition clk pins, not 4" }
    set views [file dirname [lindex $block_views 0 1]]
    set targets {}
    foreach name $corners arrival [mean_arrival $pins] {
        set stream [open $views/${part_master}_$name.clock]
        set insertion [dict get [read $stream] mean_insertion_ns]
        close $stream
        set pin_slew 0.0
        set extra 0.0
        if {$slew} {
            set slews [lmap pin $pins { rise_slew $pin $name }]
            set pin_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
            set extra [view_slew_delay [string map [list @ $name] [lindex $block_views 0 1]] $pin_slew]
        }
        lappend targets [expr {$arrival + $insertion + $extra}]
        lappend ::balance_notes [format "partition %-5s pins %.4f view %.4f slew %.4f adds %.4f target %.4f" \
            $name $arrival $insertion $pin_slew $extra [lindex $targets end]]
    }
    return $targets
}
