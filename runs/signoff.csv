name,figure,value
qcc,bench_aligned_desc_cycles,1
qcc,bench_bist_cycles,5595
qcc,bench_cycles,27192
qcc,bench_desc_cycles,1
qcc,bench_hit_latency_max,6
qcc,bench_hit_latency_min,5
qcc,bench_op_cycles,2
qcc,bench_prefetch_desc_cycles,1
qcc,bench_prefetch_streams,16
qcc,bench_workload_end_ns,10813.3
qcc,bench_workload_start_ns,3745.6
qcc,cell_area_um2,11157.4
qcc,core_area_um2,33310.9
qcc,die_area_um2,34306.4
qcc,excepted_endpoints,336
qcc,exceptions,20
qcc,hold_slack_ns,0.002926
qcc,max_delays_ns,11.176
qcc,period_ns,1.176
qcc,power_mw,47.1387
qcc,setup_slack_ns,0.005188
qcc,synth_cells,65660
qcc,timed_endpoints,118798
qcc,wire_length_um,589883
