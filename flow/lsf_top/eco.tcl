# ----------------------------------------------------------------------------
# eco.tcl : top margins for repair on extracted wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ---------------------------------------------------------------- margins
# The extracted slack agrees with sign-off's within 2 ps, but the nets that
# repair changes are timed on estimates until they are routed again. The
# setup and hold margins and the 15% on loads and slews cover that. The
# repair reads the wires with their metal fill, and the setup margin also
# covers the fill's cost on paths that the trim stage times without it:
# at 0.05 ns the out_ready class came out at +0.078 ns without fill and
# -0.036 ns with it, and at 0.15 ns a configuration path from the link
# receiver lost 0.22 ns to fill and came out at -0.026 ns.
set routed_setup_margin 0.25
set routed_hold_margin  0.05
set routed_load_margin  15

# Ends that meet the hold margin get no further delay. Padding them put up to
# three delay cells on every out_data and scan_out path, 2.3 ns at the slow
# corner, and flat timing then missed setup at those ports (run release-2).
set routed_hold_padding 0

# ---------------------------------------------------------------- clock balance
# The registers balanced on the clock stage's trial route come out 0.12 to
# 0.25 ns later once routed, by how long the wires below each clock gate
# are. They are balanced again on the routed stage's own extraction.
source [file dirname [info script]]/balance.tcl

source $env(FLOW_DIR)/common/eco.tcl
