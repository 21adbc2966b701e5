name,figure,value
mrn,bench_mbist_clean_cycles,1286
mrn,bench_mbist_cycles,1286
mrn,bench_predict_latency_cycles,5
mrn,bench_predictions_per_cycle,4
mrn,bench_verifies_per_cycle,3
mrn,bench_verify_latency_cycles,4
mrn,cell_area_um2,7379.05
mrn,core_area_um2,18373.9
mrn,die_area_um2,19000.8
mrn,excepted_endpoints,0
mrn,exceptions,4
mrn,hold_slack_ns,0.00206
mrn,period_ns,1.176
mrn,power_mw,111.901
mrn,setup_slack_ns,0.038781
mrn,synth_cells,46734
mrn,timed_endpoints,40662
mrn,wire_length_um,563634
