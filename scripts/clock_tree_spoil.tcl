# ----------------------------------------------------------------------------
# clock_tree_spoil.tcl : routed level with one clock branch delayed
# ----------------------------------------------------------------------------

set level $env(LEVEL)
set spoil $env(SPOIL)
set out_dir $env(OUT_DIR)
source $env(FLOW_DIR)/$level/setup.tcl
load_stage 6_final
read_spef $build/6_final.$corner.spef
file mkdir $out_dir

# One delay cell adds about 0.6 ns at the slow corner, far above every
# target, so that the spoiled figure fails on any tree.
set delay_cell sg13g2_dlygate4sd3_1

proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc latest {pins} {
    set found ""
    set found_arrival ""
    foreach pin $pins {
        set arrival [arrival $pin]
        if {$found eq "" || $arrival > $found_arrival} {
            set found $pin
            set found_arrival $arrival
        }
    }
    return $found
}

proc flops {} {
    set pins {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {![get_property $cell is_memory] && ![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc partition_pins {} {
    set pins {}
    foreach partition [get_cells * -filter "ref_name == lsf_part"] {
        foreach pin [get_pins [get_full_name $partition]/* -filter "direction == input"] {
            if {[llength [get_property $pin clocks]]} { lappend pins $pin }
        }
    }
    return $pins
}

# ---------------------------------------------------------------- spoil
# leaf: the branch of the latest flop. root: the net of the clock port, so
# every sink moves alike, with cells added until the latest flop arrives
# after SPOIL_LATEST_ABOVE. pin: the latest partition clock pin. pins: every
# partition clock pin, each behind a cell of its own. bist_clock: A_BIST_CLK of
# the first macro by name, moved off the net of its A_CLK behind a cell.
# The top's flow holds its trunk nets with dont_touch; the copy frees the
# nets that a spoil splits.
proc free_net {net} {
    unset_dont_touch $net
}

proc free_pin_net {pin} {
    free_net [get_nets -of_objects $pin]
}

switch -- $spoil {
    leaf {
        set pin [latest [flops]]
        set net [get_property $pin net]
        free_net $net
        set inserted [insert_buffer -net $net -buffer_cell $delay_cell -buffer_name spoil_delay -net_name spoil_clock]
        puts "spoiled: [get_full_name $inserted] drives [get_full_name $net], the branch of [get_full_name $pin]"
    }
    root {
        set limit $env(SPOIL_LATEST_ABOVE)
        for {set count 0} {$count == 0 || [arrival [latest [flops]]] <= $limit} {incr count} {
            if {$count == 10} { error "ten delay cells left the latest flop at $limit ns or before" }
            set net [get_property [get_ports clk] net]
            free_net $net
            set inserted [insert_buffer -net $net -buffer_cell $delay_cell -buffer_name spoil_delay -net_name spoil_clock]
            puts "spoiled: [get_full_name $inserted] follows port clk"
        }
    }
    pin {
        set pin [latest [partition_pins]]
        free_pin_net $pin
        set inserted [insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name spoil_delay -net_name spoil_clock]
        puts "spoiled: [get_full_name $inserted] drives [get_full_name $pin]"
    }
    pins {
        foreach pin [partition_pins] {
            free_pin_net $pin
            set inserted [insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name spoil_delay -net_name spoil_clock]
            puts "spoiled: [get_full_name $inserted] drives [get_full_name $pin]"
        }
    }
    bist_clock {
        set macro [lindex [lsort [lmap cell [get_cells * -filter is_memory] { get_full_name $cell }]] 0]
        set pin [get_pins $macro/A_BIST_CLK]
        free_pin_net $pin
        set inserted [insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name spoil_delay -net_name spoil_clock]
        puts "spoiled: [get_full_name $inserted] drives [get_full_name $pin], away from the net of $macro/A_CLK"
    }
    default {
        error "unknown spoil $spoil"
    }
}

write_db $out_dir/6_final.odb
write_verilog $out_dir/6_final.v
