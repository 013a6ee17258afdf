# ----------------------------------------------------------------------------
# eco.tcl : partition margins for repair on extracted wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ---------------------------------------------------------------- margins
# The extracted slack agrees with sign-off's within 2 ps, but the nets that
# repair changes are timed on estimates until they are routed again. The
# setup and hold margins and the 15% on loads and slews cover that.
#
# The partition's timing view takes the clock pin's minimum period at the
# slowest clock edge of its table (1.9 ns), where the write paths into the
# banks lose about 0.056 ns because the banks' own clock buffers hang on the
# port net. Setup is therefore repaired to 0.1 ns, so that the top's period
# check at the partition pins passes.
set routed_setup_margin 0.1
set routed_hold_margin  0.05
set routed_load_margin  15
set routed_hold_padding 1

source $env(FLOW_DIR)/common/eco.tcl
