name,figure,value
dir_bank,bench_bist_cycles,10514
dir_bank,bench_latency_cycles,10
dir_bank,bench_requests_per_kcycle,1000
dir_bank,cell_area_um2,1760.26
dir_bank,core_area_um2,11441.5
dir_bank,die_area_um2,11910.6
dir_bank,excepted_endpoints,0
dir_bank,exceptions,3
dir_bank,hold_slack_ns,0.007447
dir_bank,period_ns,1
dir_bank,power_mw,19.4073
dir_bank,setup_slack_ns,0.027934
dir_bank,synth_cells,9619
dir_bank,timed_endpoints,18843
dir_bank,wire_length_um,88203.5
dir_slice,bench_bist_cycles,10514
dir_slice,bench_latency_cycles,10
dir_slice,bench_requests_per_kcycle,1000
dir_slice,cell_area_um2,1643.87
dir_slice,core_area_um2,55987.2
dir_slice,die_area_um2,57018.3
dir_slice,excepted_endpoints,6
dir_slice,exceptions,5
dir_slice,hold_slack_ns,0.002027
dir_slice,max_delays_ns,0.5
dir_slice,period_ns,1
dir_slice,power_mw,80.8455
dir_slice,setup_slack_ns,0.043191
dir_slice,synth_cells,6192
dir_slice,timed_endpoints,20535
dir_slice,wire_length_um,101520
dir_slice-eco,bench_bist_cycles,10514
dir_slice-eco,bench_latency_cycles,10
dir_slice-eco,bench_requests_per_kcycle,1000
dir_slice-eco,cell_area_um2,1761.37
dir_slice-eco,core_area_um2,55987.2
dir_slice-eco,die_area_um2,57018.3
dir_slice-eco,excepted_endpoints,6
dir_slice-eco,exceptions,5
dir_slice-eco,hold_slack_ns,0.005202
dir_slice-eco,max_delays_ns,0.5
dir_slice-eco,period_ns,1
dir_slice-eco,power_mw,82.5033
dir_slice-eco,setup_slack_ns,0.024325
dir_slice-eco,synth_cells,6152
dir_slice-eco,timed_endpoints,20481
dir_slice-eco,wire_length_um,106476
