# ----------------------------------------------------------------------------
# route.tcl : vias, corner parasitics, diodes and route reports
# ----------------------------------------------------------------------------

set diode_master sg13g2_antennanp
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------- via resistance
# The platform's RC script sets every cut to 2 ohm, a tenth of what the
# technology LEF gives, which hides the vias of long nets from repair and
# extraction. The route stages put the LEF's values back.
set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc use_kit_vias {} {
    global cut_ohms
    dict for {layer ohms} $cut_ohms {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

# ---------------------------------------------------------------- parasitics
# Each routed stage is extracted in a session of its own, with sign-off's
# engine and rules, into a nominal SPEF and a copy for each corner with
# sign-off's capacitance scaling of 1.12 (slow) and 0.88 (fast).
#
# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick as they are read. They are read again over the
# extracted wires, as sign-off reads them, because the stage loaded them
# before any parasitics and picked another register.
proc read_corner_spefs {name} {
    global build corners sdc
    foreach scene $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
        set file [expr {$scene eq "typ" ? "$name.spef" : "$name.$scene.spef"}]
        read_spef {*}$option $build/$file
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    count_outputs_as_signoff $name
}

# ---------------------------------------------------------------- output budgets
# The router's timer counts an output budget from the reference register's
# early arrival at setup and its late one at hold, where sign-off takes the
# late and the early arrival. Each output delay is therefore set again from
# the ideal edge, the setup budget less the register's late arrival at the
# slow corner and the hold budget less its early arrival at the fast one.
# These are the corners at which each check binds, so fast setup and slow
# hold at the outputs read optimistic here and are left to sign-off.
proc count_outputs_as_signoff {name} {
    global reports corners
    set setup_scene [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
    set hold_scene  [expr {"fast" in $corners ? "fast" : [lindex $corners end]}]
    set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}

    write_sdc $reports/$name.budgets.sdc
    set stream [open $reports/$name.budgets.sdc]
    set lines [split [read $stream] "\n"]
    close $stream

    set budgets {max {} min {}}
    foreach line $lines {
        if {![regexp $pattern $line -> delay clock side pin ports]} continue
        set scene [expr {$side eq "max" ? $setup_scene : $hold_scene}]
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "$name: no rising $clock arrival at $pin in $scene"
        }
        set arrival [expr {$side eq "max" ? $late : $early}]
        dict lappend budgets $side [list [expr {$delay - $arrival}] $clock $ports]
    }
    if {![llength [dict get $budgets max]] || ![llength [dict get $budgets min]]} {
        error "$name: no output budget counts from a reference register"
    }

    foreach budget [dict get $budgets max] {
        lassign $budget delay clock ports
        unset_output_delay -clock $clock [get_ports $ports]
    }
    foreach side {max min} {
        foreach budget [dict get $budgets $side] {
            lassign $budget delay clock ports
            set_output_delay $delay -clock $clock -$side -add_delay [get_ports $ports]
        }
    }

    write_sdc $reports/$name.outputs.sdc
    set stream [open $reports/$name.outputs.sdc]
    set left [regexp -all -line {^set_output_delay .*-reference_pin} [read $stream]]
    close $stream
    if {$left} {
        error "$name: $left output delays still count from a reference register"
    }
    puts "$name: [llength [dict get $budgets max]] setup and [llength [dict get $budgets min]] hold output budgets from the ideal edge"
}

# ---------------------------------------------------------------- hold repair
# OpenROAD's hold repair delays only the ends under the margin. A router that
# also pads ends which meet it redefines this procedure in its hook, and
# keeps that padding only where padding is 1.
proc repair_hold {margin padding} {
    repair_timing -hold -hold_margin $margin
}
if {[info exists env(LAYOUT_HOOK)]} {
    source $env(LAYOUT_HOOK)
}

# ---------------------------------------------------------------- repair on routed wires
# A repair of a routed stage takes out the fillers and holds the global
# route open, so that only the nets that it changes are routed again.
proc open_routed_stage {name} {
    global min_layer max_layer clock_min_layer
    load_stage $name
    use_kit_vias
    if {[info exists clock_min_layer]} {
        set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    } else {
        set_routing_layers -signal $min_layer-$max_layer
    }
    global_route -start_incremental
    remove_fillers
}

proc route_changed_nets {name} {
    global fill_masters max_layer reports
    detailed_placement
    filler_placement $fill_masters
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_layer \
        -output_drc $reports/$name.drc -verbose 1
}

# ---------------------------------------------------------------- diodes
# A diode is dropped at a point on its net and legalized later with the rest.
proc add_diode {net x y} {
    global diode_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_master]
    set name boundary_diode_[incr ::diode_count]
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    return $diode
}

# ---------------------------------------------------------------- reports
# Slack at both corners, written next to the stage's own report.
proc report_corners {name} {
    global reports corners
    set lines {}
    foreach scene $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
        lappend lines [format "%-6s setup %7.3f  tns %9.3f  hold %7.3f  hold_tns %9.3f" $scene \
            [worst_slack -max {*}$option] [total_negative_slack -max {*}$option] \
            [worst_slack -min {*}$option] [total_negative_slack -min {*}$option]]
    }
    set stream [open $reports/$name.corners w]
    puts $stream [join $lines \n]
    close $stream
    puts "$name: [join $lines {; }]"
}

# Router and antenna markers, added to the stage's own report.
proc report_route {name} {
    global reports
    set stream [open $reports/$name.drc]
    set router [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    set antenna [check_antennas -report_file $reports/$name.antenna]
    set stream [open $reports/$name.rpt a]
    puts $stream [format "%-24s %d" router_violations $router]
    puts $stream [format "%-24s %d" antenna_violations $antenna]
    close $stream
    puts "$name: $router router violations, $antenna antenna violations"
}
