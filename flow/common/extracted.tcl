# ----------------------------------------------------------------------------
# extracted.tcl : reports of a routed stage on its extracted wires
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/$env(DESIGN)/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

set stage $env(STAGE)
load_stage $stage
use_kit_vias
read_corner_spefs $stage

report_stage $stage
if {[file exists $reports/$stage.drc]} {
    report_route $stage
}
report_corners $stage
