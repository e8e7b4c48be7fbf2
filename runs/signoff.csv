name,figure,value
hash_tile,bench_latency_cycles,6
hash_tile,bench_lookups_per_cycle,8
hash_tile,bench_workload_end_ns,5180
hash_tile,bench_workload_start_ns,1843
hash_tile,cell_area_um2,3514.06
hash_tile,core_area_um2,6034.9
hash_tile,die_area_um2,6395.2
hash_tile,excepted_endpoints,0
hash_tile,exceptions,2
hash_tile,hold_slack_ns,0.009752
hash_tile,period_ns,0.833
hash_tile,power_mw,11.3125
hash_tile,setup_slack_ns,0.001133
hash_tile,synth_cells,21304
hash_tile,timed_endpoints,29656
hash_tile,wire_length_um,191888
navan_hash,bench_latency_cycles,6
navan_hash,bench_lookups_per_cycle,8
navan_hash,bench_workload_end_ns,5180
navan_hash,bench_workload_start_ns,1843
navan_hash,cell_area_um2,2582.35
navan_hash,core_area_um2,78527.2
navan_hash,die_area_um2,79625.5
navan_hash,excepted_endpoints,12
navan_hash,exceptions,13
navan_hash,hold_slack_ns,0.002168
navan_hash,max_delays_ns,3.333
navan_hash,period_ns,0.833
navan_hash,power_mw,124.831
navan_hash,setup_slack_ns,0
navan_hash,synth_cells,7143
navan_hash,timed_endpoints,39364
navan_hash,wire_length_um,516617
