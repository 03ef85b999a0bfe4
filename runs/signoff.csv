name,figure,value
rhea_ess,bench_build_cycles,2.09716e+06
rhea_ess,bench_lane_visits_per_kcycle,998
rhea_ess,bench_passthrough_cycles,4
rhea_ess,bench_phase2_end_ns,4.91963e+06
rhea_ess,bench_phase2_start_ns,2.46635e+06
rhea_ess,bench_records_per_kcycle,554
rhea_ess,bench_step_cycles,6
rhea_ess,bench_visits_per_kcycle,1708
