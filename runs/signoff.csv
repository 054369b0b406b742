name,figure,value
moire_tx,bench_idle_end_ns,21743.8
moire_tx,bench_idle_start_ns,1743.8
moire_tx,bench_lanes,1
moire_tx,bench_sample_cycles,5
moire_tx,bench_update_cycles,45894
moire_tx,cell_area_um2,979890
moire_tx,core_area_um2,5.13619e+06
moire_tx,die_area_um2,5.37298e+06
moire_tx,excepted_endpoints,2956
moire_tx,exceptions,10
moire_tx,hold_slack_ns,0.011979
moire_tx,max_delays_ns,12.5
moire_tx,period_ns,12.5
moire_tx,power_mw,68.5435
moire_tx,setup_slack_ns,0.505175
moire_tx,synth_cells,87312
moire_tx,timed_endpoints,63843
moire_tx,update_overhead_cycles,-186
moire_tx,wire_length_um,5.16975e+06
moire_tx_eco,bench_idle_end_ns,21743.8
moire_tx_eco,bench_idle_start_ns,1743.8
moire_tx_eco,bench_lanes,1
moire_tx_eco,bench_sample_cycles,5
moire_tx_eco,bench_update_cycles,45894
moire_tx_eco,cell_area_um2,1.00623e+06
moire_tx_eco,core_area_um2,5.13619e+06
moire_tx_eco,die_area_um2,5.37298e+06
moire_tx_eco,excepted_endpoints,2956
moire_tx_eco,exceptions,10
moire_tx_eco,hold_slack_ns,0.050151
moire_tx_eco,max_delays_ns,12.5
moire_tx_eco,period_ns,12.5
moire_tx_eco,power_mw,70.0745
moire_tx_eco,setup_slack_ns,0.058874
moire_tx_eco,synth_cells,87312
moire_tx_eco,timed_endpoints,63843
moire_tx_eco,update_overhead_cycles,-186
moire_tx_eco,wire_length_um,5.18057e+06
