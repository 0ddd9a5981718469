name,figure,value
mirabelle_dfe,bench_cycles_per_symbol,12
mirabelle_dfe,bench_fs_end_ns,194077
mirabelle_dfe,bench_fs_start_ns,116396
mirabelle_dfe,bench_kalman_pass_cycles,8233
mirabelle_dfe,cell_area_um2,694300
mirabelle_dfe,core_area_um2,2.86774e+06
mirabelle_dfe,die_area_um2,5.82469e+06
mirabelle_dfe,excepted_endpoints,7328
mirabelle_dfe,exceptions,24
mirabelle_dfe,hold_slack_ns,0.046761
mirabelle_dfe,max_delays_ns,107.519
mirabelle_dfe,period_ns,7.519
mirabelle_dfe,power_mw,80.7827
mirabelle_dfe,setup_slack_ns,0.154564
mirabelle_dfe,synth_cells,32437
mirabelle_dfe,timed_endpoints,67271
mirabelle_dfe,wire_length_um,3.63175e+06
