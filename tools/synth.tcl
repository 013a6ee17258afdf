# ----------------------------------------------------------------------------
# synth.tcl : synthesis of one level to the slow library
# ----------------------------------------------------------------------------

set top     $env(DESIGN)
set out     $env(OUT_DIR)
set threads $env(THREADS)

set_thread_count $threads

# Libraries
read_lef -tech $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) { read_liberty $lib }

# Plain flops only: the layout swaps them for their scan twins. The set and
# reset scan flop stays free, since the kit has no plain flop with a set.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp* sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers keep their source names and count, for the register-level checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top -include $env(INCLUDE_DIR) {*}$env(RTL_FILES)
link_design $top
read_sdc -read_dir $env(SDC_SOURCE_DIR) $env(SDC)

synthesize -effort medium -stages $out/stages

# Results
write_netlist $out/synth.v
write_hints $out/hints
report_results
report_cell_usage -flat
report_checks -path_count 5
