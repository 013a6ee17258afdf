# ----------------------------------------------------------------------------
# setup.tcl : libraries, tracks and wire parasitics for every level
# ----------------------------------------------------------------------------

set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $env(BUILD_DIR)
set sdc      $env(SDC)
set reports  $build/reports

file mkdir $reports
set_thread_count $env(THREADS)

# ---------------------------------------------------------------- timing views
# One corner a session, the slow one unless CORNER names another. A stage
# that repairs hold loads several, named in CORNERS.
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "slow"}]
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : $corner}]

# Cells are timed by the flow platform's Liberty, which sign-off reads. The
# kit's own copy is a later revision that reads about 0.12 ns slower on the
# partition's worst slow-corner paths. The memories' views are the kit's,
# whose tables equal the platform's.
proc read_views {corner {scene ""}} {
    global kit platform sram_masters block_views
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$option $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $sram_masters {
        read_liberty {*}$option $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    foreach view $block_views {
        read_liberty {*}$option [string map [list @ $corner] [lindex $view 1]]
    }
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners { read_views $name $name }
} else {
    read_views $corner
}

# ---------------------------------------------------------------- stages
# Technology and cell LEF are the flow platform's, which sign-off reads too.
proc read_physical {} {
    global kit platform sram_masters block_views
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    foreach view $block_views {
        read_lef [lindex $view 0]
    }
}

# From the clock tree on, port budgets count from the propagated arrival, so
# the tree is declared before the constraints are read.
proc load_stage {name} {
    global build sdc platform
    read_db $build/$name.odb
    set built [expr {[scan $name %d] >= 5}]
    set ::clock_tree_built $built
    read_sdc $sdc
    if {$built} { set_propagated_clock [all_clocks] }
    source $platform/setRC.tcl
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

# ---------------------------------------------------------------- tracks
# The platform's tracks miss the cell grid, so the layers up to Metal5 take
# the site pitch in x and the Metal1 pitch in y.
proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# ---------------------------------------------------------------- cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------- repair
# Timing repair can leave slew and load misses behind its new logic, so a
# second round follows the first and design repair has the last word.
proc repair_placement {} {
    foreach round {1 2} {
        estimate_parasitics -placement
        repair_design
        repair_timing -setup
        detailed_placement
    }
    estimate_parasitics -placement
    repair_design
    detailed_placement
}
