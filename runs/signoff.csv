name,figure,value
tarn_tda,bench_cycles,54000
tarn_tda,bench_cycles_per_sample,5
tarn_tda,bench_full_from_ns,69440
tarn_tda,bench_full_to_ns,243040
tarn_tda,bench_idle_from_ns,295120
tarn_tda,bench_idle_to_ns,468720
tarn_tda,cell_area_um2,272175
tarn_tda,core_area_um2,4.60033e+06
tarn_tda,die_area_um2,4.67398e+06
tarn_tda,excepted_endpoints,0
tarn_tda,exceptions,4
tarn_tda,hold_slack_ns,0.075557
tarn_tda,period_ns,8.68
tarn_tda,power_mw,102.981
tarn_tda,setup_slack_ns,0.192406
tarn_tda,synth_cells,10348
tarn_tda,timed_endpoints,8592
tarn_tda,wire_length_um,1.14622e+06
tarn_tda_1k,bench_cycles,54000
tarn_tda_1k,bench_cycles_per_sample,5
tarn_tda_1k,bench_full_from_ns,69440
tarn_tda_1k,bench_full_to_ns,243040
tarn_tda_1k,bench_idle_from_ns,295120
tarn_tda_1k,bench_idle_to_ns,468720
tarn_tda_1k,cell_area_um2,273044
tarn_tda_1k,core_area_um2,4.43185e+06
tarn_tda_1k,die_area_um2,4.5042e+06
tarn_tda_1k,excepted_endpoints,0
tarn_tda_1k,exceptions,4
tarn_tda_1k,hold_slack_ns,0.066225
tarn_tda_1k,period_ns,8.68
tarn_tda_1k,power_mw,103.084
tarn_tda_1k,setup_slack_ns,0.317413
tarn_tda_1k,synth_cells,10348
tarn_tda_1k,timed_endpoints,8592
tarn_tda_1k,wire_length_um,1.13773e+06
tarn_tda_eco,bench_cycles,54000
tarn_tda_eco,bench_cycles_per_sample,5
tarn_tda_eco,bench_full_from_ns,69440
tarn_tda_eco,bench_full_to_ns,243040
tarn_tda_eco,bench_idle_from_ns,295120
tarn_tda_eco,bench_idle_to_ns,468720
tarn_tda_eco,cell_area_um2,272175
tarn_tda_eco,core_area_um2,4.60033e+06
tarn_tda_eco,die_area_um2,4.67398e+06
tarn_tda_eco,excepted_endpoints,0
tarn_tda_eco,exceptions,4
tarn_tda_eco,hold_slack_ns,0.076839
tarn_tda_eco,period_ns,8.68
tarn_tda_eco,power_mw,102.979
tarn_tda_eco,setup_slack_ns,0.198708
tarn_tda_eco,synth_cells,10348
tarn_tda_eco,timed_endpoints,8592
tarn_tda_eco,wire_length_um,1.14648e+06
tarn_tda_register_trial,bench_cycles,54000
tarn_tda_register_trial,bench_cycles_per_sample,5
tarn_tda_register_trial,bench_full_from_ns,69440
tarn_tda_register_trial,bench_full_to_ns,243040
tarn_tda_register_trial,bench_idle_from_ns,295120
tarn_tda_register_trial,bench_idle_to_ns,468720
tarn_tda_register_trial,cell_area_um2,272175
tarn_tda_register_trial,core_area_um2,4.60033e+06
tarn_tda_register_trial,die_area_um2,4.67398e+06
tarn_tda_register_trial,excepted_endpoints,0
tarn_tda_register_trial,exceptions,4
tarn_tda_register_trial,hold_slack_ns,0.076839
tarn_tda_register_trial,period_ns,8.68
tarn_tda_register_trial,power_mw,102.979
tarn_tda_register_trial,setup_slack_ns,0.19548
tarn_tda_register_trial,synth_cells,10300
tarn_tda_register_trial,timed_endpoints,8594
tarn_tda_register_trial,wire_length_um,1.14643e+06
tda_chain,bench_cycles,54000
tda_chain,bench_cycles_per_sample,5
tda_chain,bench_full_from_ns,69440
tda_chain,bench_full_to_ns,243040
tda_chain,bench_idle_from_ns,295120
tda_chain,bench_idle_to_ns,468720
tda_chain,cell_area_um2,381049
tda_chain,core_area_um2,937711
tda_chain,die_area_um2,954491
tda_chain,excepted_endpoints,0
tda_chain,exceptions,4
tda_chain,hold_slack_ns,0.056801
tda_chain,period_ns,8.68
tda_chain,power_mw,23.1993
tda_chain,setup_slack_ns,0.653066
tda_chain,synth_cells,21350
tda_chain,timed_endpoints,11498
tda_chain,wire_length_um,949765
tda_chain_1k,bench_cycles,54000
tda_chain_1k,bench_cycles_per_sample,5
tda_chain_1k,bench_full_from_ns,69440
tda_chain_1k,bench_full_to_ns,243040
tda_chain_1k,bench_idle_from_ns,295120
tda_chain_1k,bench_idle_to_ns,468720
tda_chain_1k,cell_area_um2,378560
tda_chain_1k,core_area_um2,898476
tda_chain_1k,die_area_um2,914929
tda_chain_1k,excepted_endpoints,0
tda_chain_1k,exceptions,4
tda_chain_1k,hold_slack_ns,0.057257
tda_chain_1k,period_ns,8.68
tda_chain_1k,power_mw,23.1431
tda_chain_1k,setup_slack_ns,0.224058
tda_chain_1k,synth_cells,21168
tda_chain_1k,timed_endpoints,11280
tda_chain_1k,wire_length_um,936661
tda_chain_1k_eco,bench_cycles,54000
tda_chain_1k_eco,bench_cycles_per_sample,5
tda_chain_1k_eco,bench_full_from_ns,69440
tda_chain_1k_eco,bench_full_to_ns,243040
tda_chain_1k_eco,bench_idle_from_ns,295120
tda_chain_1k_eco,bench_idle_to_ns,468720
tda_chain_1k_eco,cell_area_um2,378560
tda_chain_1k_eco,core_area_um2,898476
tda_chain_1k_eco,die_area_um2,914929
tda_chain_1k_eco,excepted_endpoints,0
tda_chain_1k_eco,exceptions,4
tda_chain_1k_eco,hold_slack_ns,0.057788
tda_chain_1k_eco,period_ns,8.68
tda_chain_1k_eco,power_mw,23.1451
tda_chain_1k_eco,setup_slack_ns,0.223477
tda_chain_1k_eco,synth_cells,21168
tda_chain_1k_eco,timed_endpoints,11280
tda_chain_1k_eco,wire_length_um,936973
tda_chain_eco,bench_cycles,54000
tda_chain_eco,bench_cycles_per_sample,5
tda_chain_eco,bench_full_from_ns,69440
tda_chain_eco,bench_full_to_ns,243040
tda_chain_eco,bench_idle_from_ns,295120
tda_chain_eco,bench_idle_to_ns,468720
tda_chain_eco,cell_area_um2,381049
tda_chain_eco,core_area_um2,937711
tda_chain_eco,die_area_um2,954491
tda_chain_eco,excepted_endpoints,0
tda_chain_eco,exceptions,4
tda_chain_eco,hold_slack_ns,0.058178
tda_chain_eco,period_ns,8.68
tda_chain_eco,power_mw,23.2
tda_chain_eco,setup_slack_ns,0.656942
tda_chain_eco,synth_cells,21350
tda_chain_eco,timed_endpoints,11498
tda_chain_eco,wire_length_um,950077
