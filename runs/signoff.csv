name,figure,value
lsu,bench_accesses_per_kcycle,1806
lsu,bench_miss_mix_hit_accesses_per_kcycle_limited,1143
lsu,bench_miss_mix_hit_accesses_per_kcycle_unlimited,514
lsu,bench_uncontended_hit_latency_cycles,6
lsu,bench_workload_end_ns,6202
lsu,bench_workload_start_ns,1758
lsu,cell_area_um2,8739.05
lsu,core_area_um2,52070.9
lsu,die_area_um2,54090.2
lsu,excepted_endpoints,634
lsu,exceptions,18
lsu,hold_slack_ns,0.013366
lsu,max_delays_ns,11.111
lsu,period_ns,1.111
lsu,power_mw,129.747
lsu,setup_slack_ns,0.041716
lsu,synth_cells,48690
lsu,timed_endpoints,45020
lsu,wire_length_um,722839
