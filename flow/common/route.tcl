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
