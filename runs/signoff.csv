name,figure,value
lsu,bench_accesses_per_kcycle,1809
lsu,bench_uncontended_hit_latency_cycles,6
lsu,bench_workload_end_ns,6113
lsu,bench_workload_start_ns,1669
lsu,cell_area_um2,8932.52
lsu,core_area_um2,52070.9
lsu,die_area_um2,54090.2
lsu,excepted_endpoints,624
lsu,exceptions,18
lsu,hold_slack_ns,0.007454
lsu,max_delays_ns,11.111
lsu,period_ns,1.111
lsu,power_mw,129.96
lsu,setup_slack_ns,0.047469
lsu,synth_cells,48611
lsu,timed_endpoints,45003
lsu,wire_length_um,702720
