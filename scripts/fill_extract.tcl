# ----------------------------------------------------------------------------
# fill_extract.tcl : corner parasitics of a final layout with its fill
# ----------------------------------------------------------------------------

set out $env(OUT_PREFIX)

# ---------------------------------------------------------------- layout
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(DEF_FILE)
set block [ord::get_db_block]

# ---------------------------------------------------------------- fill
# Fill is drawn as wires of one ground net in this session's copy of the
# database. The extractor then takes every fill shape for a grounded
# neighbour, which bounds the coupling of floating fill from above.
set counts [dict create]
if {$env(FILL_SHAPES) ne ""} {
    set net [odb::dbNet_create $block FILL_GROUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set tech [ord::get_db_tech]
    set stream [open $env(FILL_SHAPES)]
    while {[gets $stream line] >= 0} {
        lassign $line name x0 y0 x1 y1
        if {![dict exists $counts $name]} {
            set layer($name) [$tech findLayer $name]
            if {$layer($name) eq "NULL"} { error "$env(FILL_SHAPES): no layer $name" }
            dict set counts $name 0
        }
        odb::dbSBox_create $wire $layer($name) $x0 $y0 $x1 $y1 STRIPE
        dict incr counts $name
    }
    close $stream
    if {![dict size $counts]} { error "$env(FILL_SHAPES): no fill shape" }
}
set total 0
dict for {name count} $counts {
    puts "fill $name $count"
    incr total $count
}
puts "fill shapes in the database: $total"

# ---------------------------------------------------------------- extraction
# As the flow extracts a routed stage: one nominal extraction with the
# kit's rules, then capacitance scaled by 1.12 for slow and 0.88 for fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out.spef

# ---------------------------------------------------------------- net totals
# Nominal ground and coupling capacitance of every signal net in fF.
set stream [open $out.nets w]
set ground_sum 0.0
set coupling_sum 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set coupling [$net getTotalCouplingCap]
    set ground [$net getTotalCapacitance]
    set ground_sum [expr {$ground_sum + $ground}]
    set coupling_sum [expr {$coupling_sum + $coupling}]
    puts $stream [format "%s %.4f %.4f" [$net getName] $ground $coupling]
}
close $stream
puts [format "nominal capacitance: ground %.1f pF, coupling %.1f pF" [expr {$ground_sum / 1000}] [expr {$coupling_sum / 1000}]]

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out.slow.spef

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out.fast.spef
puts "wrote $out.slow.spef, $out.fast.spef"
