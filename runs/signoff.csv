name,figure,value
mirabelle_dfe,bench_cycles_per_symbol,12
mirabelle_dfe,bench_fs_end_ns,194077
mirabelle_dfe,bench_fs_start_ns,116396
mirabelle_dfe,bench_kalman_pass_cycles,6937
mirabelle_dfe,cell_area_um2,670865
mirabelle_dfe,core_area_um2,2.86774e+06
mirabelle_dfe,die_area_um2,5.82469e+06
mirabelle_dfe,excepted_endpoints,7100
mirabelle_dfe,exceptions,24
mirabelle_dfe,hold_slack_ns,0.007097
mirabelle_dfe,max_delays_ns,107.519
mirabelle_dfe,period_ns,7.519
mirabelle_dfe,power_mw,75.9354
mirabelle_dfe,setup_slack_ns,0.055283
mirabelle_dfe,synth_cells,31138
mirabelle_dfe,timed_endpoints,65670
mirabelle_dfe,wire_length_um,3.46103e+06
