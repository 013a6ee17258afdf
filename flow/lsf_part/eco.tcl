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
# slowest clock edge of its table. With the banks' clock buffers on the port
# net that edge cost the bank write paths about 0.056 ns (run clock-6), and
# setup is still repaired to 0.1 ns to keep the top's period check at the
# partition pins clear of it.
set routed_setup_margin 0.1
set routed_hold_margin  0.05
set routed_load_margin  15

# Hold cells go only to ends under the margin.
set routed_hold_padding 0

# ---------------------------------------------------------------- clock balance
# The tree is balanced on the extracted wires of its own route, where the
# crowding under the banks is seen as it is. Early branches get delay
# buffers, each legalized as it is inserted and sized by its measured delay
# where it stands, and the detailed route then wires only the nets that they
# split.
source $env(FLOW_DIR)/common/balance.tcl

# Leaves that the tree builder stretched along a bank's pin edge drive up to
# 380 um of wire. Their cells are sized up on the routed wires until the
# loads' slew at the slow corner meets the tree's aim, ahead of the balance.
proc balance_routed_tree {} {
    global reports clock_balance_window clock_max_slew
    set upsized [upsize_slow_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $clock_max_slew]
    set sinks [balance_sinks]
    lassign [sink_range $sinks] earliest latest
    hold_tree_cells $sinks
    set buffers [balance_by_buffers $sinks [expr {$latest - $clock_balance_window}] $latest 1]
    foreach name $buffers { set_dont_touch [get_cells $name] }

    set sizes [dict create]
    foreach name $buffers { dict incr sizes [get_property [get_cells $name] ref_name] }
    set stream [open $reports/6_3_eco.balance w]
    puts $stream [format "%-8s %8.3f %8.3f %8.3f" before $earliest $latest [expr {$latest - $earliest}]]
    lassign [sink_range $sinks] earliest latest
    puts $stream [format "%-8s %8.3f %8.3f %8.3f" after $earliest $latest [expr {$latest - $earliest}]]
    puts $stream "buffers [llength $buffers] $sizes"
    puts $stream "upsized [llength $upsized] [lmap name $upsized { get_property [get_cells $name] ref_name }]"
    close $stream
}

source $env(FLOW_DIR)/common/eco.tcl
