# ----------------------------------------------------------------------------
# report.tcl : reports of a routed ECO stage on its extracted wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set stage $env(STAGE)
load_stage $stage
read_start_cells
use_kit_vias
read_corner_spefs $stage

report_stage $stage
if {[file exists $reports/$stage.drc]} {
    report_route $stage
}
report_corners $stage
report_new_cells $stage
