# ----------------------------------------------------------------------------
# eco.tcl : top margins for repair on extracted wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ---------------------------------------------------------------- margins
# The flow reads the top's worst extracted slack 31 to 92 ps below
# sign-off's on the same layouts, since its extraction reads short nets
# heavier and the place-and-route tool counts an output budget from the
# reference register's early latency. The setup margin covers the band of
# 0.05 ns in which the partition agrees. Loads and slews stay 15% under
# their limits, because the nets that repair changes are timed on estimates
# until they are routed again.
set routed_setup_margin 0.05
set routed_hold_margin  0.05
set routed_load_margin  15

source $env(FLOW_DIR)/common/eco.tcl
