name,figure,value
lsu,bench_accesses_per_kcycle,1806
lsu,bench_uncontended_hit_latency_cycles,6
lsu,bench_workload_end_ns,6202
lsu,bench_workload_start_ns,1758
lsu,cell_area_um2,9017.34
lsu,core_area_um2,52070.9
lsu,die_area_um2,54090.2
lsu,excepted_endpoints,634
lsu,exceptions,18
lsu,hold_slack_ns,0.004525
lsu,max_delays_ns,11.111
lsu,period_ns,1.111
lsu,power_mw,129.599
lsu,setup_slack_ns,0.07227
lsu,synth_cells,48684
lsu,timed_endpoints,45020
lsu,wire_length_um,705782
