name,figure,value
mirabelle_dfe,bench_cycles_per_symbol,12
mirabelle_dfe,bench_fs_end_ns,194077
mirabelle_dfe,bench_fs_start_ns,116396
mirabelle_dfe,bench_kalman_pass_cycles,8236
mirabelle_dfe,cell_area_um2,729817
mirabelle_dfe,core_area_um2,2.86774e+06
mirabelle_dfe,die_area_um2,5.82469e+06
mirabelle_dfe,excepted_endpoints,7608
mirabelle_dfe,exceptions,26
mirabelle_dfe,hold_slack_ns,0.055327
mirabelle_dfe,max_delays_ns,156.667
mirabelle_dfe,period_ns,6.667
mirabelle_dfe,power_mw,66.8334
mirabelle_dfe,setup_slack_ns,0.414542
mirabelle_dfe,synth_cells,32175
mirabelle_dfe,timed_endpoints,69303
mirabelle_dfe,wire_length_um,3.55006e+06
mirabelle_dfe_rev2,bench_cycles_per_symbol,12
mirabelle_dfe_rev2,bench_fs_end_ns,194077
mirabelle_dfe_rev2,bench_fs_start_ns,116396
mirabelle_dfe_rev2,bench_kalman_pass_cycles,8233
mirabelle_dfe_rev2,cell_area_um2,712462
mirabelle_dfe_rev2,core_area_um2,2.86774e+06
mirabelle_dfe_rev2,die_area_um2,5.82469e+06
mirabelle_dfe_rev2,excepted_endpoints,7322
mirabelle_dfe_rev2,exceptions,24
mirabelle_dfe_rev2,hold_slack_ns,0.071176
mirabelle_dfe_rev2,max_delays_ns,107.519
mirabelle_dfe_rev2,period_ns,7.519
mirabelle_dfe_rev2,power_mw,81.2354
mirabelle_dfe_rev2,setup_slack_ns,0.087657
mirabelle_dfe_rev2,synth_cells,32348
mirabelle_dfe_rev2,timed_endpoints,67286
mirabelle_dfe_rev2,wire_length_um,3.6252e+06
