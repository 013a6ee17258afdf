# ----------------------------------------------------------------------------
# place.tcl : partition placement, scan stitch and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 3_scan
set_routing_layers -signal $min_layer-$max_layer

# The clock tree will reach the banks early, since their inputs have time to
# spare and their read data has none. Placement is timed with that advance.
set banks [get_cells -hierarchical * -filter "ref_name == $bank_master"]
set_clock_latency -$bank_clock_advance [get_pins -of_objects $banks -filter "name == A_CLK || name == A_BIST_CLK"]

# ---------------------------------------------------------------- bank registers
# The registers at the banks' pins are found by their connections and fixed
# beside the pins, so that global placement builds the rest around them.
source $env(FLOW_DIR)/common/interface.tcl
set interface_registers [macro_registers $sram_masters]
report_loose_pins bank
set fixed_registers [place_interface_registers $interface_registers $register_reach $launch_reach]

# ---------------------------------------------------------------- global placement
global_placement -density $place_density -skip_io -timing_driven -routability_driven

# ---------------------------------------------------------------- scan chains
# Chains follow the placed flops, so they are stitched only now.
stitch_scan_chains clk $scan_chains $scan_band
check_scan_chains
global_placement -density $place_density -skip_io -incremental

# Repair may size and nudge the fixed registers.
release_registers $fixed_registers

# ---------------------------------------------------------------- repair
repair_placement
restore_interface_registers $interface_registers $register_reach $launch_reach
check_placement -verbose

# ---------------------------------------------------------------- scan enable tree
# Design repair has already buffered scan_en to the library's fanout limit
# of 8, so its tree is only reported here.
report_port_tree scan_en
report_port_tree test_mode

# ---------------------------------------------------------------- supplies
# Every cell must sit on a grid that is joined to the level's supply pins.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/4_place.$net.grid
}

# ---------------------------------------------------------------- results
estimate_parasitics -placement
save_stage 4_place
report_stage 4_place
