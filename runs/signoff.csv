name,figure,value
lsu,bench_accesses_per_kcycle,1809
lsu,bench_miss_mix_hit_accesses_per_kcycle_limited,1151
lsu,bench_miss_mix_hit_accesses_per_kcycle_unlimited,492
lsu,bench_stray_ar_backlog_peak,12
lsu,bench_stray_beats_between_beats,403
lsu,bench_stray_beats_dropped,908
lsu,bench_stray_beats_fifth,212
lsu,bench_stray_beats_idle_channel,491
lsu,bench_stray_beats_idle_id,130
lsu,bench_stray_beats_idle_id_ar_held,57
lsu,bench_stray_beats_reset_entry,57
lsu,bench_stray_beats_unknown_id,566
lsu,bench_uncontended_hit_latency_cycles,6
lsu,bench_workload_end_ns,6157
lsu,bench_workload_start_ns,1713
lsu,cell_area_um2,8782.32
lsu,core_area_um2,52070.9
lsu,die_area_um2,54090.2
lsu,excepted_endpoints,634
lsu,exceptions,18
lsu,hold_slack_ns,0.011289
lsu,max_delays_ns,11.111
lsu,period_ns,1.111
lsu,power_mw,93.3421
lsu,setup_slack_ns,0.153058
lsu,synth_cells,50003
lsu,timed_endpoints,45238
lsu,wire_length_um,671140
lsu_1ghz,bench_accesses_per_kcycle,1806
lsu_1ghz,bench_miss_mix_hit_accesses_per_kcycle_limited,1160
lsu_1ghz,bench_miss_mix_hit_accesses_per_kcycle_unlimited,502
lsu_1ghz,bench_stray_ar_backlog_peak,12
lsu_1ghz,bench_stray_beats_between_beats,393
lsu_1ghz,bench_stray_beats_dropped,849
lsu_1ghz,bench_stray_beats_fifth,218
lsu_1ghz,bench_stray_beats_idle_channel,443
lsu_1ghz,bench_stray_beats_idle_id,107
lsu_1ghz,bench_stray_beats_idle_id_ar_held,41
lsu_1ghz,bench_stray_beats_reset_entry,57
lsu_1ghz,bench_stray_beats_unknown_id,524
lsu_1ghz,bench_uncontended_hit_latency_cycles,6
lsu_1ghz,bench_workload_end_ns,5535
lsu_1ghz,bench_workload_start_ns,1535
lsu_1ghz,cell_area_um2,8782.32
lsu_1ghz,core_area_um2,52070.9
lsu_1ghz,die_area_um2,54090.2
lsu_1ghz,excepted_endpoints,634
lsu_1ghz,exceptions,18
lsu_1ghz,hold_slack_ns,0.011289
lsu_1ghz,max_delays_ns,11
lsu_1ghz,period_ns,1
lsu_1ghz,power_mw,103.498
lsu_1ghz,setup_slack_ns,0.042058
lsu_1ghz,synth_cells,50003
lsu_1ghz,timed_endpoints,45238
lsu_1ghz,wire_length_um,671140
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
