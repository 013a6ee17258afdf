# ----------------------------------------------------------------------------
# place.tcl : top placement, scan stitch and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 3_scan
set_routing_layers -signal $min_layer-$max_layer

# ---------------------------------------------------------------- port registers
# The registers at the link ports are found by their connections and fixed
# beside the pins, so that global placement builds the rest around them.
source $env(FLOW_DIR)/common/interface.tcl
set port_registers [port_registers $west_register_ports $east_register_ports]
report_loose_pins port
set fixed_registers [place_interface_registers $port_registers $port_register_reach]

# ---------------------------------------------------------------- table registers
# The registers at the log tables' pins are fixed beside the pins too. The
# interpolation now follows the capture by a register stage, so the capture
# registers may spread over a table's width.
set table_registers [macro_registers $sram_masters]
report_loose_pins table
lappend fixed_registers {*}[place_interface_registers $table_registers $register_reach]

# ---------------------------------------------------------------- global placement
global_placement -density $place_density -skip_io -timing_driven -routability_driven

# ---------------------------------------------------------------- scan chains
# The top's own flops form chains by clock, three on clk and one on tck.
stitch_scan_chains clk $scan_chains $scan_band
stitch_scan_chains tck $test_chains $scan_band
check_scan_chains
global_placement -density $place_density -skip_io -incremental

# Repair may size and nudge the fixed registers.
release_registers $fixed_registers

# ---------------------------------------------------------------- repair
repair_placement
restore_interface_registers $port_registers $port_register_reach
restore_interface_registers $table_registers $register_reach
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
