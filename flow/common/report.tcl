# ----------------------------------------------------------------------------
# report.tcl : timing, area and cell reports of a stage
# ----------------------------------------------------------------------------

proc report_stage {name} {
    global reports
    set file $reports/$name.rpt
    set block [ord::get_db_block]

    # Cell count and area without fill and macros
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set stream [open $file w]
    puts $stream [format "%-24s %s" stage $name]
    puts $stream [format "%-24s %d" cells $cells]
    puts $stream [format "%-24s %.1f" cell_area_um2 $cell_area]
    puts $stream [format "%-24s %.1f" macro_area_um2 $macro_area]
    puts $stream [format "%-24s %.1f" core_area_um2 $core_area]
    puts $stream [format "%-24s %.3f" wns_ns [worst_slack -max]]
    puts $stream [format "%-24s %.3f" tns_ns [total_negative_slack -max]]
    puts $stream [format "%-24s %.3f" hold_wns_ns [worst_slack -min]]
    close $stream
    puts "[file tail $file]: $cells cells, [format %.0f $cell_area] um2, WNS [format %.3f [worst_slack -max]] ns"

    tee -quiet -file $file.paths {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout}}
    tee -quiet -file $file.hold {report_checks -path_delay min -group_path_count 5}
    tee -quiet -file $file.electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -quiet -file $file.setup {check_setup -verbose}
}
