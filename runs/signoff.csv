name,figure,value
rhea_ess,bench_build_cycles,2.09716e+06
rhea_ess,bench_lane_visits_per_kcycle,998
rhea_ess,bench_passthrough_cycles,4
rhea_ess,bench_phase2_end_ns,4.91963e+06
rhea_ess,bench_phase2_start_ns,2.46635e+06
rhea_ess,bench_records_per_kcycle,554
rhea_ess,bench_step_cycles,6
rhea_ess,bench_visits_per_kcycle,1708
rhea_ess,cell_area_um2,6660.41
rhea_ess,core_area_um2,25362.2
rhea_ess,die_area_um2,26786.1
rhea_ess,excepted_endpoints,9420
rhea_ess,exceptions,15
rhea_ess,hold_slack_ns,0.001598
rhea_ess,max_delays_ns,1.176
rhea_ess,period_ns,1.176
rhea_ess,power_mw,67.334
rhea_ess,setup_slack_ns,0.009486
rhea_ess,synth_cells,42773
rhea_ess,timed_endpoints,62649
rhea_ess,wire_length_um,428107
