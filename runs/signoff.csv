name,figure,value
lsf_part,bench_cycles,20835
lsf_part,bench_latency_cycles,23
lsf_part,bench_view_cycles,4128
lsf_part,bench_workload_end_ns,161197
lsf_part,bench_workload_start_ns,32205
lsf_part,cell_area_um2,658197
lsf_part,core_area_um2,1.66317e+06
lsf_part,die_area_um2,1.70372e+06
lsf_part,excepted_endpoints,1672
lsf_part,exceptions,14
lsf_part,hold_slack_ns,0.093686
lsf_part,max_delays_ns,57.8125
lsf_part,period_ns,7.8125
lsf_part,power_mw,20.087
lsf_part,setup_slack_ns,0.216647
lsf_part,synth_cells,26020
lsf_part,timed_endpoints,41420
lsf_part,wire_length_um,2.4324e+06
lsf_top,bench_cycles,20835
lsf_top,bench_latency_cycles,23
lsf_top,bench_view_cycles,4128
lsf_top,bench_workload_end_ns,161197
lsf_top,bench_workload_start_ns,32205
lsf_top,cell_area_um2,409127
lsf_top,core_area_um2,1.32177e+06
lsf_top,die_area_um2,8.93619e+06
lsf_top,excepted_endpoints,2454
lsf_top,exceptions,32
lsf_top,hold_slack_ns,0.068524
lsf_top,max_delays_ns,57.8125
lsf_top,period_ns,7.8125
lsf_top,power_mw,105.657
lsf_top,setup_slack_ns,0.355472
lsf_top,synth_cells,13984
lsf_top,timed_endpoints,30063
lsf_top,wire_length_um,2.33567e+06
lsf_top_eco,bench_cycles,20835
lsf_top_eco,bench_latency_cycles,23
lsf_top_eco,bench_view_cycles,4128
lsf_top_eco,bench_workload_end_ns,161197
lsf_top_eco,bench_workload_start_ns,32205
lsf_top_eco,cell_area_um2,413732
lsf_top_eco,core_area_um2,1.32177e+06
lsf_top_eco,die_area_um2,8.93619e+06
lsf_top_eco,excepted_endpoints,2498
lsf_top_eco,exceptions,32
lsf_top_eco,hold_slack_ns,0.068763
lsf_top_eco,max_delays_ns,57.8125
lsf_top_eco,period_ns,7.8125
lsf_top_eco,power_mw,105.798
lsf_top_eco,setup_slack_ns,0.144696
lsf_top_eco,synth_cells,14062
lsf_top_eco,timed_endpoints,30255
lsf_top_eco,wire_length_um,2.41482e+06
