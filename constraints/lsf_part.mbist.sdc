# ----------------------------------------------------------------------------
# lsf_part.mbist.sdc : partition constraints, memory BIST at speed
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clk
create_clock -name clk -period 6.944 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------- mode
# Scan shift and the reset bypass are off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- environment
set spine_inputs  [get_ports {smp_* cfg_part_id cfg_valid cfg_write cfg_addr cfg_wdata bist_mode bist_start bist_bank}]
set spine_outputs [get_ports {cfg_rvalid cfg_rdata flt_* bist_done bist_fail bist_signature}]
set test_inputs   [get_ports {scan_in}]
set test_outputs  [get_ports {scan_out}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------- spine ports
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

set_input_delay  {*}$spine -max 4.70 $spine_inputs
set_input_delay  {*}$spine -min 0.00 $spine_inputs
set_output_delay {*}$spine -max 4.70 $spine_outputs
set_output_delay {*}$spine -min 0.00 $spine_outputs

# ---------------------------------------------------------------- test ports
set_input_delay  {*}$spine -max 3.52 $test_inputs
set_input_delay  {*}$spine -min 0.00 $test_inputs
set_output_delay {*}$spine -max 3.52 $test_outputs
set_output_delay {*}$spine -min 0.00 $test_outputs

# ---------------------------------------------------------------- reset
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so its only bound is the wire delay to the first stage.
set_max_delay 6.944 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- memories
# The banks run from their BIST port, so only its paths are timed.
set banks [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_case_analysis 1 [get_pins -of_objects $banks -filter "name == A_BIST_EN"]
