name,figure,value
lsf_part,bench_cycles,21876
lsf_part,bench_latency_cycles,25
lsf_part,bench_view_cycles,4131
lsf_part,bench_workload_end_ns,150515
lsf_part,bench_workload_start_ns,35765
lsf_part,cell_area_um2,664139
lsf_part,core_area_um2,1.66317e+06
lsf_part,die_area_um2,1.70372e+06
lsf_part,excepted_endpoints,1726
lsf_part,exceptions,14
lsf_part,hold_slack_ns,0.056725
lsf_part,max_delays_ns,56.944
lsf_part,period_ns,6.944
lsf_part,power_mw,21.8367
lsf_part,setup_slack_ns,0.15432
lsf_part,synth_cells,26475
lsf_part,timed_endpoints,42623
lsf_part,wire_length_um,2.41539e+06
lsf_top,bench_cycles,21876
lsf_top,bench_latency_cycles,25
lsf_top,bench_view_cycles,4131
lsf_top,bench_workload_end_ns,150515
lsf_top,bench_workload_start_ns,35765
lsf_top,cell_area_um2,451457
lsf_top,core_area_um2,1.32177e+06
lsf_top,die_area_um2,8.93619e+06
lsf_top,excepted_endpoints,2586
lsf_top,exceptions,32
lsf_top,hold_slack_ns,0.070886
lsf_top,max_delays_ns,56.944
lsf_top,period_ns,6.944
lsf_top,power_mw,114.592
lsf_top,setup_slack_ns,0.195754
lsf_top,synth_cells,14750
lsf_top,timed_endpoints,32716
lsf_top,wire_length_um,2.23782e+06
