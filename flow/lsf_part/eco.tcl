# ----------------------------------------------------------------------------
# eco.tcl : partition margins for repair on extracted wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ---------------------------------------------------------------- margins
# The flow reads each corner's extracted slack within 50 ps of sign-off
# (27 ps below it on the partition of run route-2), so the setup margin
# covers that band alone. Loads and slews stay 15% under their limits,
# because the nets that repair changes are timed on estimates until they
# are routed again.
set routed_setup_margin 0.05
set routed_hold_margin  0.05
set routed_load_margin  15

source $env(FLOW_DIR)/common/eco.tcl
