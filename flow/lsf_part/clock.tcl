# ----------------------------------------------------------------------------
# clock.tcl : partition clock input, tree, bank branch and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

load_stage 4_place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# ---------------------------------------------------------------- banks off the tree
# The banks take their clock ahead of the tree, so that they are clocked
# early by the registers' insertion delay. Their read data has no time to
# spare and their inputs have.
set bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        lappend bank_clock_pins $iterm
        $iterm disconnect
    }
}

# ---------------------------------------------------------------- tree
# The kit limits every driver to a fanout of 8, the tree's leaves too.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -max_slew $clock_max_slew

# ---------------------------------------------------------------- clock input
# The port drives one buffer beside the pin and nothing else, so that the
# top sees one small gate on the partition's clock pin. That buffer feeds the
# tree's root and, as a branch of its own, the banks.
set block [ord::get_db_block]
set pin_box [[$block findBTerm clk] getBBox]
set core_box [$block getCoreArea]
set input_location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                         [ord::dbu_to_microns [$core_box yMin]]]
set clock_input [get_full_name [insert_buffer -buffer_cell $clock_input_buffer -net clk \
    -location $input_location -buffer_name clk_input -net_name clk_input]]
set clock_input_net [[[$block findInst $clock_input] findITerm X] getNet]
$clock_input_net setSigType CLOCK

# The banks hang on a branch of their own, driven from beside the clock
# input, so that the 1.1 mm to the bank stack does not load the root's net.
# Sharing that net, the root's input saw 0.12 ns of wire and a slew of
# 0.29 ns at the slow corner, almost as much at the fast one, which the
# top's cell-built tree cannot follow at both corners.
set bank_branch [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] bank_clock_buffer]
set bank_branch_net [odb::dbNet_create $block bank_clock_branch]
$bank_branch_net setSigType CLOCK
[$bank_branch findITerm A] connect $clock_input_net
[$bank_branch findITerm X] connect $bank_branch_net
$bank_branch setLocation [ord::microns_to_dbu [lindex $input_location 0]] [ord::microns_to_dbu [lindex $input_location 1]]
$bank_branch setPlacementStatus PLACED

# Each bank gets one buffer of its own at its clock pins.
foreach {clock bist_clock} $bank_clock_pins {
    set bank [$clock getInst]
    set name [string map {. _ [ _ ] _ \\ {}} [$bank getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $bank_branch_net
    [$buffer findITerm X] connect $net
    $clock connect $net
    $bist_clock connect $net
    set pin [$clock getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
detailed_placement
[$block findInst $clock_input] setPlacementStatus FIRM

# ---------------------------------------------------------------- propagated timing
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold $hold_margin 0
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
save_stage 5_cts
report_stage 5_cts
tee -quiet -file $reports/5_cts.skew {report_clock_skew}
