name,figure,value
dir_bank,bench_bist_cycles,10514
dir_bank,bench_latency_cycles,10
dir_bank,bench_requests_per_kcycle,1000
dir_bank,cell_area_um2,1844.49
dir_bank,core_area_um2,11441.5
dir_bank,die_area_um2,11910.6
dir_bank,excepted_endpoints,0
dir_bank,exceptions,3
dir_bank,hold_slack_ns,0.000536
dir_bank,period_ns,1
dir_bank,power_mw,19.8748
dir_bank,setup_slack_ns,0.018006
dir_bank,synth_cells,9998
dir_bank,timed_endpoints,18743
dir_bank,wire_length_um,87270.7
