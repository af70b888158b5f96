name,figure,value
lsu,bench_accesses_per_kcycle,1809
lsu,bench_uncontended_hit_latency_cycles,6
lsu,bench_workload_end_ns,6113
lsu,bench_workload_start_ns,1669
lsu,cell_area_um2,8977.49
lsu,core_area_um2,52070.9
lsu,die_area_um2,54090.2
lsu,excepted_endpoints,634
lsu,exceptions,18
lsu,hold_slack_ns,0.00482
lsu,max_delays_ns,11.111
lsu,period_ns,1.111
lsu,power_mw,129.522
lsu,setup_slack_ns,0.049291
lsu,synth_cells,48712
lsu,timed_endpoints,45016
lsu,wire_length_um,707580
