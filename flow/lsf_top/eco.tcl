# ----------------------------------------------------------------------------
# eco.tcl : top margins for repair on extracted wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ---------------------------------------------------------------- margins
# Long spine nets driven by small gates come out slower once extracted than
# on global routes. The setup margin covers the slow corner's larger wire
# capacitance, and loads and slews stay 15% under their limits for the same
# reason.
set routed_setup_margin 0.5
set routed_hold_margin  0.05
set routed_load_margin  15

source $env(FLOW_DIR)/common/eco.tcl
