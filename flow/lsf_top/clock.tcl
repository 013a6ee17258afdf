# ----------------------------------------------------------------------------
# clock.tcl : top clock trees and timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 4_place
set_routing_layers -signal $min_layer-$max_layer

# ---------------------------------------------------------------- trees
# One tree for clk along the spine, which also reaches the partitions and the
# log tables, and a small one for tck. Every leaf cluster stays within the
# kit's fanout limit of 8.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

# ---------------------------------------------------------------- propagated timing
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
save_stage 5_cts
report_stage 5_cts
tee -quiet -file $reports/5_cts.skew {report_clock_skew}
