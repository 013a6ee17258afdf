# ----------------------------------------------------------------------------
# global.tcl : partition global route, repair, antennas and fill
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

load_stage 5_cts
use_kit_vias
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own, so that the top drives and
# loads a known cell. The clock port keeps its tree.
buffer_ports -inputs -outputs

# ---------------------------------------------------------------- boundary diodes
# The top's wires into an input are drawn after this level is closed, and
# the top's check sees only the gate and diffusion areas that the abstract
# gives for the pin. Each input gets a diode at its pin, so that its
# diffusion covers whatever wire the top adds.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
detailed_placement
global_connect

# ---------------------------------------------------------------- global route
# Metal2 carries the cells' pin access and Metal3 the bank channel's fan-out,
# so both keep more spare room than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $reports/6_1_global.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 6_1_global.routed

# ---------------------------------------------------------------- repair
# The slow corner's extracted wires read up to 0.9 ns slower than these
# estimates on the long nets from the column store to the window, which no
# margin here can cover without sizing paths that already meet. Setup is
# therefore repaired to zero here and closed on the extracted wires of the
# next stages. Hold into the banks keeps the clock tree stage's margin.
set route_setup_margin 0.0
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_global.repaired.rpt

# ---------------------------------------------------------------- antennas
global_route -start_incremental
repair_antennas $diode_master -ratio_margin 10
detailed_placement
global_route -end_incremental
check_antennas -report_file $reports/6_1_global.antenna

# ---------------------------------------------------------------- fill
# Plain fill cells only, placed ahead of the detailed route, since the kit's
# decap cells break the Metal1 spacing rule.
filler_placement $fill_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -global_routing
save_stage 6_1_global
report_stage 6_1_global
report_corners 6_1_global
