name,figure,value
mrn,bench_mbist_clean_cycles,1286
mrn,bench_mbist_cycles,1286
mrn,bench_predict_latency_cycles,5
mrn,bench_predictions_per_cycle,4
mrn,bench_verifies_per_cycle,3
mrn,bench_verify_latency_cycles,4
mrn,cell_area_um2,7390.67
mrn,core_area_um2,20831.9
mrn,die_area_um2,21499.1
mrn,die_aspect,2
mrn,excepted_endpoints,0
mrn,exceptions,3
mrn,hold_slack_ns,0.006421
mrn,period_ns,1.176
mrn,power_mw,46.0825
mrn,setup_slack_ns,0.034733
mrn,synth_cells,46493
mrn,timed_endpoints,46679
mrn,wire_length_um,556158
mrn_950mhz,bench_mbist_clean_cycles,1286
mrn_950mhz,bench_mbist_cycles,1286
mrn_950mhz,bench_predict_latency_cycles,5
mrn_950mhz,bench_predictions_per_cycle,4
mrn_950mhz,bench_predictions_per_cycle_strict,4
mrn_950mhz,bench_remaps_per_cycle,3
mrn_950mhz,bench_remaps_per_cycle_strict,3
mrn_950mhz,bench_verifies_per_cycle,3
mrn_950mhz,bench_verifies_per_cycle_strict,3
mrn_950mhz,bench_verify_latency_cycles,4
mrn_950mhz,cell_area_um2,7409.75
mrn_950mhz,core_area_um2,20831.9
mrn_950mhz,die_area_um2,21499.1
mrn_950mhz,die_aspect,2
mrn_950mhz,excepted_endpoints,0
mrn_950mhz,exceptions,3
mrn_950mhz,hold_slack_ns,0.006379
mrn_950mhz,period_ns,1.052
mrn_950mhz,power_mw,51.7055
mrn_950mhz,setup_slack_ns,0.015851
mrn_950mhz,synth_cells,47044
mrn_950mhz,timed_endpoints,46693
mrn_950mhz,wire_length_um,581788
mrn_950mhz_eco1,bench_mbist_clean_cycles,1286
mrn_950mhz_eco1,bench_mbist_cycles,1286
mrn_950mhz_eco1,bench_predict_latency_cycles,5
mrn_950mhz_eco1,bench_predictions_per_cycle,4
mrn_950mhz_eco1,bench_predictions_per_cycle_strict,4
mrn_950mhz_eco1,bench_remaps_per_cycle,3
mrn_950mhz_eco1,bench_remaps_per_cycle_strict,3
mrn_950mhz_eco1,bench_verifies_per_cycle,3
mrn_950mhz_eco1,bench_verifies_per_cycle_strict,3
mrn_950mhz_eco1,bench_verify_latency_cycles,4
mrn_950mhz_eco1,cell_area_um2,7536.3
mrn_950mhz_eco1,core_area_um2,20831.9
mrn_950mhz_eco1,die_area_um2,21499.1
mrn_950mhz_eco1,die_aspect,2
mrn_950mhz_eco1,excepted_endpoints,0
mrn_950mhz_eco1,exceptions,3
mrn_950mhz_eco1,hold_slack_ns,0.006731
mrn_950mhz_eco1,period_ns,1.052
mrn_950mhz_eco1,power_mw,51.8934
mrn_950mhz_eco1,setup_slack_ns,0.014918
mrn_950mhz_eco1,synth_cells,46772
mrn_950mhz_eco1,timed_endpoints,46707
mrn_950mhz_eco1,wire_length_um,583739
mrn_950mhz_spares,bench_mbist_clean_cycles,1286
mrn_950mhz_spares,bench_mbist_cycles,1286
mrn_950mhz_spares,bench_predict_latency_cycles,5
mrn_950mhz_spares,bench_predictions_per_cycle,4
mrn_950mhz_spares,bench_predictions_per_cycle_strict,4
mrn_950mhz_spares,bench_remaps_per_cycle,3
mrn_950mhz_spares,bench_remaps_per_cycle_strict,3
mrn_950mhz_spares,bench_verifies_per_cycle,3
mrn_950mhz_spares,bench_verifies_per_cycle_strict,3
mrn_950mhz_spares,bench_verify_latency_cycles,4
mrn_950mhz_spares,cell_area_um2,7536.3
mrn_950mhz_spares,core_area_um2,20831.9
mrn_950mhz_spares,die_area_um2,21499.1
mrn_950mhz_spares,die_aspect,2
mrn_950mhz_spares,excepted_endpoints,0
mrn_950mhz_spares,exceptions,3
mrn_950mhz_spares,hold_slack_ns,0.006901
mrn_950mhz_spares,period_ns,1.052
mrn_950mhz_spares,power_mw,51.8932
mrn_950mhz_spares,setup_slack_ns,0.014929
mrn_950mhz_spares,synth_cells,47044
mrn_950mhz_spares,timed_endpoints,46693
mrn_950mhz_spares,wire_length_um,583346
mrn_banks16,bench_mbist_clean_cycles,647
mrn_banks16,bench_mbist_cycles,646
mrn_banks16,bench_predict_latency_cycles,5
mrn_banks16,bench_predictions_per_cycle,4
mrn_banks16,bench_predictions_per_cycle_strict,4
mrn_banks16,bench_random_lookups_per_group,3.64
mrn_banks16,bench_remaps_per_cycle,3
mrn_banks16,bench_remaps_per_cycle_strict,3
mrn_banks16,bench_straight_line_groups_per_cycle,1
mrn_banks16,bench_straight_line_lookups_per_group,4
mrn_banks16,bench_verifies_per_cycle,3
mrn_banks16,bench_verifies_per_cycle_strict,3
mrn_banks16,bench_verify_latency_cycles,4
mrn_banks16,cell_area_um2,8127.5
mrn_banks16,core_area_um2,25596.2
mrn_banks16,die_area_um2,26335.1
mrn_banks16,die_aspect,2
mrn_banks16,excepted_endpoints,0
mrn_banks16,exceptions,3
mrn_banks16,hold_slack_ns,0.011624
mrn_banks16,period_ns,1.176
mrn_banks16,power_mw,53.1884
mrn_banks16,setup_slack_ns,0.038692
mrn_banks16,synth_cells,50666
mrn_banks16,timed_endpoints,55037
mrn_banks16,wire_length_um,654851
mrn_compact,bench_mbist_clean_cycles,1286
mrn_compact,bench_mbist_cycles,1286
mrn_compact,bench_predict_latency_cycles,5
mrn_compact,bench_predictions_per_cycle,4
mrn_compact,bench_predictions_per_cycle_strict,4
mrn_compact,bench_remaps_per_cycle,3
mrn_compact,bench_remaps_per_cycle_strict,3
mrn_compact,bench_verifies_per_cycle,3
mrn_compact,bench_verifies_per_cycle_strict,3
mrn_compact,bench_verify_latency_cycles,4
mrn_compact,cell_area_um2,7375.42
mrn_compact,core_area_um2,16557.8
mrn_compact,die_area_um2,17153.2
mrn_compact,die_aspect,2
mrn_compact,excepted_endpoints,0
mrn_compact,exceptions,3
mrn_compact,hold_slack_ns,0.003192
mrn_compact,period_ns,1.176
mrn_compact,power_mw,46.494
mrn_compact,setup_slack_ns,0.029236
mrn_compact,synth_cells,46084
mrn_compact,timed_endpoints,46707
mrn_compact,wire_length_um,561519
mrn_compact_eco1,bench_mbist_clean_cycles,1286
mrn_compact_eco1,bench_mbist_cycles,1286
mrn_compact_eco1,bench_predict_latency_cycles,5
mrn_compact_eco1,bench_predictions_per_cycle,4
mrn_compact_eco1,bench_predictions_per_cycle_strict,4
mrn_compact_eco1,bench_random_lookups_per_group,3.28
mrn_compact_eco1,bench_remaps_per_cycle,3
mrn_compact_eco1,bench_remaps_per_cycle_strict,3
mrn_compact_eco1,bench_straight_line_groups_per_cycle,1
mrn_compact_eco1,bench_straight_line_lookups_per_group,4
mrn_compact_eco1,bench_verifies_per_cycle,3
mrn_compact_eco1,bench_verifies_per_cycle_strict,3
mrn_compact_eco1,bench_verify_latency_cycles,4
mrn_compact_eco1,cell_area_um2,7375.42
mrn_compact_eco1,core_area_um2,16557.8
mrn_compact_eco1,die_area_um2,17153.2
mrn_compact_eco1,die_aspect,2
mrn_compact_eco1,excepted_endpoints,0
mrn_compact_eco1,exceptions,3
mrn_compact_eco1,hold_slack_ns,0.003534
mrn_compact_eco1,period_ns,1.176
mrn_compact_eco1,power_mw,46.4979
mrn_compact_eco1,setup_slack_ns,0.028878
mrn_compact_eco1,synth_cells,45756
mrn_compact_eco1,timed_endpoints,46707
mrn_compact_eco1,wire_length_um,562019
mrn_eco1,bench_mbist_clean_cycles,1286
mrn_eco1,bench_mbist_cycles,1286
mrn_eco1,bench_predict_latency_cycles,5
mrn_eco1,bench_predictions_per_cycle,4
mrn_eco1,bench_predictions_per_cycle_strict,4
mrn_eco1,bench_remaps_per_cycle,3
mrn_eco1,bench_remaps_per_cycle_strict,3
mrn_eco1,bench_verifies_per_cycle,3
mrn_eco1,bench_verifies_per_cycle_strict,3
mrn_eco1,bench_verify_latency_cycles,4
mrn_eco1,cell_area_um2,7392.82
mrn_eco1,core_area_um2,20831.9
mrn_eco1,die_area_um2,21499.1
mrn_eco1,die_aspect,2
mrn_eco1,excepted_endpoints,0
mrn_eco1,exceptions,3
mrn_eco1,hold_slack_ns,0.006757
mrn_eco1,period_ns,1.176
mrn_eco1,power_mw,46.4401
mrn_eco1,setup_slack_ns,0.033876
mrn_eco1,synth_cells,46241
mrn_eco1,timed_endpoints,46693
mrn_eco1,wire_length_um,556347
