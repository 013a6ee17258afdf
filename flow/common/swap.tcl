# ----------------------------------------------------------------------------
# swap.tcl : scan flops in place of plain flops
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/$env(DESIGN)/setup.tcl

load_stage 2_floorplan
swap_scan_flops
save_stage 3_scan
report_stage 3_scan
