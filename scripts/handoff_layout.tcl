# ----------------------------------------------------------------------------
# handoff_layout.tcl : netlists and abstract of a routed level
# ----------------------------------------------------------------------------

set design  $env(DESIGN)
set out_dir $env(OUT_DIR)

set_thread_count $env(THREADS)
read_db $env(BUILD_DIR)/6_final.odb

# ---------------------------------------------------------------- netlists
# Fill and decap cells have no signal pin. The plain netlist leaves them out,
# and the one with supply pins keeps every cell for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.pg.v

# ---------------------------------------------------------------- abstract
if {[info exists env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT)
}
