name,figure,value
pamlico_tx,bench_bist_cycles,10271
pamlico_tx,bench_symbol_cycles,4199
pamlico_tx,cell_area_um2,1.14976e+06
pamlico_tx,core_area_um2,4.33801e+06
pamlico_tx,die_area_um2,7.98042e+06
pamlico_tx,excepted_endpoints,2300
pamlico_tx,exceptions,32
pamlico_tx,hold_slack_ns,0.066104
pamlico_tx,max_delays_ns,8
pamlico_tx,period_ns,8.695
pamlico_tx,power_mw,81.6889
pamlico_tx,setup_slack_ns,0.033729
pamlico_tx,signal_wire_above_metal5_um,-2.32831e-10
pamlico_tx,synth_cells,67603
pamlico_tx,timed_endpoints,53972
pamlico_tx,wire_length_um,4.49374e+06
pamlico_tx_b,bench_bist_cycles,10271
pamlico_tx_b,bench_symbol_cycles,4201
pamlico_tx_b,cell_area_um2,1.04361e+06
pamlico_tx_b,core_area_um2,3.83127e+06
pamlico_tx_b,die_area_um2,7.31842e+06
pamlico_tx_b,excepted_endpoints,2206
pamlico_tx_b,exceptions,32
pamlico_tx_b,hold_slack_ns,0.108774
pamlico_tx_b,max_delays_ns,8
pamlico_tx_b,period_ns,8.695
pamlico_tx_b,power_mw,55.0417
pamlico_tx_b,setup_slack_ns,0.123376
pamlico_tx_b,signal_wire_above_metal5_um,0
pamlico_tx_b,synth_cells,56131
pamlico_tx_b,timed_endpoints,52606
pamlico_tx_b,wire_length_um,3.57636e+06
pamlico_tx_eco1,bench_bist_cycles,10271
pamlico_tx_eco1,bench_symbol_cycles,4199
pamlico_tx_eco1,cell_area_um2,1.16137e+06
pamlico_tx_eco1,core_area_um2,4.33801e+06
pamlico_tx_eco1,die_area_um2,7.98042e+06
pamlico_tx_eco1,excepted_endpoints,2312
pamlico_tx_eco1,exceptions,32
pamlico_tx_eco1,hold_slack_ns,0.065296
pamlico_tx_eco1,max_delays_ns,8
pamlico_tx_eco1,period_ns,8.695
pamlico_tx_eco1,power_mw,81.7336
pamlico_tx_eco1,setup_slack_ns,0.033714
pamlico_tx_eco1,signal_wire_above_metal5_um,-2.32831e-10
pamlico_tx_eco1,synth_cells,67498
pamlico_tx_eco1,timed_endpoints,54004
pamlico_tx_eco1,wire_length_um,4.51539e+06
pamlico_tx_eco2,bench_bist_cycles,10271
pamlico_tx_eco2,bench_symbol_cycles,4199
pamlico_tx_eco2,cell_area_um2,1.16137e+06
pamlico_tx_eco2,core_area_um2,4.33801e+06
pamlico_tx_eco2,die_area_um2,7.98042e+06
pamlico_tx_eco2,excepted_endpoints,2312
pamlico_tx_eco2,exceptions,32
pamlico_tx_eco2,hold_slack_ns,0.065295
pamlico_tx_eco2,max_delays_ns,8
pamlico_tx_eco2,period_ns,8.695
pamlico_tx_eco2,power_mw,81.7353
pamlico_tx_eco2,setup_slack_ns,0.033714
pamlico_tx_eco2,signal_wire_above_metal5_um,0
pamlico_tx_eco2,synth_cells,67264
pamlico_tx_eco2,timed_endpoints,54004
pamlico_tx_eco2,wire_length_um,4.51789e+06
