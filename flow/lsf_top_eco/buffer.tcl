# ----------------------------------------------------------------------------
# buffer.tcl : repeaters on the new and changed nets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_3_place
read_start_cells
set_routing_layers -signal $min_layer-$max_layer

# ---------------------------------------------------------------- repair
# Only nets without wires, which the patch made or changed, may be buffered,
# and no start cell is resized. Timing repair follows, since the copied
# cones cross the spine between the partitions' pins and the link receiver.
protect_start 1
estimate_parasitics -placement
set before [new_cells]
repair_design -slew_margin $routed_load_margin -cap_margin $routed_load_margin
repair_timing -setup -setup_margin $placed_setup_margin
release_start

# ---------------------------------------------------------------- legalization
set added [lmap inst [new_cells] { if {$inst in $before} continue; set inst }]
set removed [clear_fill $added $fill_margin]
legalize
check_placement -verbose
puts "buffer: [llength $added] repeaters, $removed fill cells removed"

# ---------------------------------------------------------------- results
estimate_parasitics -placement
save_stage 7_4_buffer
report_stage 7_4_buffer
report_new_cells 7_4_buffer
