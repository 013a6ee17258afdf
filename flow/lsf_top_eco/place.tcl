# ----------------------------------------------------------------------------
# place.tcl : new cells legalized with every start cell locked
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_2_unfill
read_start_cells

# ---------------------------------------------------------------- legalization
legalize
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
save_stage 7_3_place
report_stage 7_3_place
report_new_cells 7_3_place
