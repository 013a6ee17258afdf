# ----------------------------------------------------------------------------
# handoff_spef.tcl : parasitics of a routed level at every corner
# ----------------------------------------------------------------------------

set design  $env(DESIGN)
set out_dir $env(OUT_DIR)
set rules   $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# ---------------------------------------------------------------- layout
# The cut layers take their resistance from the technology LEF.
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(BUILD_DIR)/6_final.def

# ---------------------------------------------------------------- extraction
# Sign-off extracts once with the kit's rules and times the slow corner with
# 12% more capacitance and the fast corner with 12% less, resistance unchanged.
# Each adjustment scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/${design}_typ.spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out_dir/${design}_slow.spef

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out_dir/${design}_fast.spef
