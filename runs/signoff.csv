name,figure,value
lsf_part,bench_cycles,20835
lsf_part,bench_latency_cycles,23
lsf_part,bench_view_cycles,4128
lsf_part,bench_workload_end_ns,161197
lsf_part,bench_workload_start_ns,32205
lsf_part,cell_area_um2,681073
lsf_part,core_area_um2,1.66317e+06
lsf_part,die_area_um2,1.70372e+06
lsf_part,excepted_endpoints,1594
lsf_part,exceptions,14
lsf_part,hold_slack_ns,0.108029
lsf_part,max_delays_ns,57.8125
lsf_part,period_ns,7.8125
lsf_part,power_mw,27.531
lsf_part,setup_slack_ns,0.191685
lsf_part,synth_cells,27478
lsf_part,timed_endpoints,41303
lsf_part,wire_length_um,2.5016e+06
