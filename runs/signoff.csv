name,figure,value
lsf_part,bench_cycles,20835
lsf_part,bench_latency_cycles,23
lsf_part,bench_view_cycles,4128
lsf_part,bench_workload_end_ns,161197
lsf_part,bench_workload_start_ns,32205
lsf_part,cell_area_um2,649392
lsf_part,core_area_um2,1.66317e+06
lsf_part,die_area_um2,1.70372e+06
lsf_part,excepted_endpoints,1672
lsf_part,exceptions,14
lsf_part,hold_slack_ns,0.069523
lsf_part,max_delays_ns,57.8125
lsf_part,period_ns,7.8125
lsf_part,power_mw,19.809
lsf_part,setup_slack_ns,0.231222
lsf_part,synth_cells,26020
lsf_part,timed_endpoints,41420
lsf_part,wire_length_um,2.40858e+06
lsf_top,bench_cycles,20835
lsf_top,bench_latency_cycles,23
lsf_top,bench_view_cycles,4128
lsf_top,bench_workload_end_ns,161197
lsf_top,bench_workload_start_ns,32205
lsf_top,cell_area_um2,413827
lsf_top,core_area_um2,1.32177e+06
lsf_top,die_area_um2,8.93619e+06
lsf_top,excepted_endpoints,2498
lsf_top,exceptions,32
lsf_top,hold_slack_ns,0.052934
lsf_top,max_delays_ns,57.8125
lsf_top,period_ns,7.8125
lsf_top,power_mw,104.055
lsf_top,setup_slack_ns,0.185812
lsf_top,synth_cells,14082
lsf_top,timed_endpoints,30255
lsf_top,wire_length_um,2.21147e+06
