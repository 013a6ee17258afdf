# ----------------------------------------------------------------------------
# lsf_top.mbist.sdc : top constraints, memory BIST at speed
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 6.944 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks {clk tck}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk tck}]

# ---------------------------------------------------------------- mode
# Scan shift and the reset bypass are off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# ---------------------------------------------------------------- link receiver, west
set_input_delay  {*}$core -max 3.10 [get_ports {in_valid in_ctrl in_data}]
set_input_delay  {*}$core -min 0.00 [get_ports {in_valid in_ctrl in_data}]
set_output_delay {*}$core -max 3.10 [get_ports in_ready]
set_output_delay {*}$core -min 0.00 [get_ports in_ready]

# ---------------------------------------------------------------- slip-ring framer, east
set_input_delay  {*}$core -max 3.90 [get_ports out_ready]
set_input_delay  {*}$core -min 0.00 [get_ports out_ready]
set_output_delay {*}$core -max 3.90 [get_ports {out_valid out_ctrl out_keep out_data}]
set_output_delay {*}$core -min 0.00 [get_ports {out_valid out_ctrl out_keep out_data}]

# ---------------------------------------------------------------- test access port, south
set_input_delay  {*}$test -max 22.5 [get_ports {tms tdi}]
set_input_delay  {*}$test -min 0.00 [get_ports {tms tdi}]
set_output_delay {*}$test -max 22.5 [get_ports tdo]
set_output_delay {*}$test -min 0.00 [get_ports tdo]

# ---------------------------------------------------------------- scan pins, south
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 3.52 $core_chains
set_input_delay  {*}$core -min 0.00 $core_chains
set_output_delay {*}$core -max 3.52 $core_outs
set_output_delay {*}$core -min 0.00 $core_outs
set_input_delay  {*}$test -max 22.5 [get_ports {scan_in[15]}]
set_input_delay  {*}$test -min 0.00 [get_ports {scan_in[15]}]
set_output_delay {*}$test -max 22.5 [get_ports {scan_out[15]}]
set_output_delay {*}$test -min 0.00 [get_ports {scan_out[15]}]

# ---------------------------------------------------------------- resets
# Both resets are asserted asynchronously and released through synchronizers
# in their own domains, so each keeps only a one-period bound to the first stage.
set_max_delay 6.944 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ---------------------------------------------------------------- crossings
# clk and tck are asynchronous. Every signal between them passes a synchronizer
# or is held stable behind a synchronized flag, so each direction is bounded
# by one core period to keep the first stage's arrival sharp.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# ---------------------------------------------------------------- log tables
# The tables run from their BIST port, so only its paths are timed.
set tables [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
set_case_analysis 1 [get_pins -of_objects $tables -filter "name == A_BIST_EN"]
