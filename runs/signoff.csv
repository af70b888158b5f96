name,figure,value
lsu,bench_accesses_per_kcycle,1806
lsu,bench_miss_mix_hit_accesses_per_kcycle_limited,1163
lsu,bench_miss_mix_hit_accesses_per_kcycle_unlimited,521
lsu,bench_stray_ar_backlog_peak,12
lsu,bench_stray_beats_between_beats,343
lsu,bench_stray_beats_dropped,828
lsu,bench_stray_beats_fifth,202
lsu,bench_stray_beats_idle_channel,468
lsu,bench_stray_beats_idle_id,110
lsu,bench_stray_beats_idle_id_ar_held,47
lsu,bench_stray_beats_reset_entry,55
lsu,bench_stray_beats_unknown_id,516
lsu,bench_uncontended_hit_latency_cycles,6
lsu,bench_workload_end_ns,6202
lsu,bench_workload_start_ns,1758
lsu,cell_area_um2,8807.31
lsu,core_area_um2,52070.9
lsu,die_area_um2,54090.2
lsu,excepted_endpoints,634
lsu,exceptions,18
lsu,hold_slack_ns,0.011268
lsu,max_delays_ns,11.111
lsu,period_ns,1.111
lsu,power_mw,93.2915
lsu,setup_slack_ns,0.17184
lsu,synth_cells,49911
lsu,timed_endpoints,45174
lsu,wire_length_um,690803
lsu_1ghz,bench_accesses_per_kcycle,1806
lsu_1ghz,bench_miss_mix_hit_accesses_per_kcycle_limited,1170
lsu_1ghz,bench_miss_mix_hit_accesses_per_kcycle_unlimited,504
lsu_1ghz,bench_stray_ar_backlog_peak,12
lsu_1ghz,bench_stray_beats_between_beats,421
lsu_1ghz,bench_stray_beats_dropped,882
lsu_1ghz,bench_stray_beats_fifth,232
lsu_1ghz,bench_stray_beats_idle_channel,445
lsu_1ghz,bench_stray_beats_idle_id,100
lsu_1ghz,bench_stray_beats_idle_id_ar_held,34
lsu_1ghz,bench_stray_beats_reset_entry,57
lsu_1ghz,bench_stray_beats_unknown_id,550
lsu_1ghz,bench_uncontended_hit_latency_cycles,6
lsu_1ghz,bench_workload_end_ns,5596
lsu_1ghz,bench_workload_start_ns,1596
lsu_1ghz,cell_area_um2,8807.31
lsu_1ghz,core_area_um2,52070.9
lsu_1ghz,die_area_um2,54090.2
lsu_1ghz,excepted_endpoints,634
lsu_1ghz,exceptions,18
lsu_1ghz,hold_slack_ns,0.011268
lsu_1ghz,max_delays_ns,11
lsu_1ghz,period_ns,1
lsu_1ghz,power_mw,103.488
lsu_1ghz,setup_slack_ns,0.06084
lsu_1ghz,synth_cells,49911
lsu_1ghz,timed_endpoints,45174
lsu_1ghz,wire_length_um,690803
lsu_eco1,bench_accesses_per_kcycle,1806
lsu_eco1,bench_miss_mix_hit_accesses_per_kcycle_limited,1143
lsu_eco1,bench_miss_mix_hit_accesses_per_kcycle_unlimited,514
lsu_eco1,bench_stray_ar_backlog_peak,12
lsu_eco1,bench_stray_beats_between_beats,373
lsu_eco1,bench_stray_beats_dropped,882
lsu_eco1,bench_stray_beats_fifth,212
lsu_eco1,bench_stray_beats_idle_channel,492
lsu_eco1,bench_stray_beats_idle_id,123
lsu_eco1,bench_stray_beats_idle_id_ar_held,49
lsu_eco1,bench_stray_beats_reset_entry,59
lsu_eco1,bench_stray_beats_unknown_id,547
lsu_eco1,bench_uncontended_hit_latency_cycles,6
lsu_eco1,bench_workload_end_ns,6202
lsu_eco1,bench_workload_start_ns,1758
lsu_eco1,cell_area_um2,8741.69
lsu_eco1,core_area_um2,52070.9
lsu_eco1,die_area_um2,54090.2
lsu_eco1,excepted_endpoints,634
lsu_eco1,exceptions,18
lsu_eco1,hold_slack_ns,0.013366
lsu_eco1,max_delays_ns,11.111
lsu_eco1,period_ns,1.111
lsu_eco1,power_mw,129.752
lsu_eco1,setup_slack_ns,0.041603
lsu_eco1,synth_cells,49029
lsu_eco1,timed_endpoints,45020
lsu_eco1,wire_length_um,723286
