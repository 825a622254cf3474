name,figure,value
tda_chain,bench_cycles,54000
tda_chain,bench_cycles_per_sample,5
tda_chain,bench_full_from_ns,69440
tda_chain,bench_full_to_ns,243040
tda_chain,bench_idle_from_ns,295120
tda_chain,bench_idle_to_ns,468720
tda_chain,cell_area_um2,395556
tda_chain,core_area_um2,937711
tda_chain,die_area_um2,954491
tda_chain,excepted_endpoints,0
tda_chain,exceptions,4
tda_chain,hold_slack_ns,0.015308
tda_chain,period_ns,8.68
tda_chain,power_mw,23.8941
tda_chain,setup_slack_ns,0.844949
tda_chain,synth_cells,21359
tda_chain,timed_endpoints,11498
tda_chain,wire_length_um,952220
