# ----------------------------------------------------------------------------
# eco.tcl : partition margins for repair on extracted wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ---------------------------------------------------------------- margins
# The flow reads the slow corner's worst extracted slack 27 to 48 ps below
# sign-off's on the same layouts, and single paths from 0.14 ns below to
# 0.03 ns above it, so the setup margin covers that band alone. Loads and
# slews stay 15% under their limits, because the nets that repair changes
# are timed on estimates until they are routed again.
set routed_setup_margin 0.05
set routed_hold_margin  0.05
set routed_load_margin  15

source $env(FLOW_DIR)/common/eco.tcl
