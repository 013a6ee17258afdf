# ----------------------------------------------------------------------------
# extract.tcl : corner parasitics of a routed stage
# ----------------------------------------------------------------------------

set stage $env(BUILD_DIR)/$env(STAGE)

# ---------------------------------------------------------------- layout
# The cut layers take their resistance from the technology LEF.
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $stage.def

# ---------------------------------------------------------------- extraction
# One nominal extraction, then 12% more capacitance for the slow corner and
# 12% less for the fast one, resistance unchanged. Each adjustment scales the
# extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $stage.spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $stage.slow.spef

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $stage.fast.spef
