name,figure,value
mws_top,bench_band_cycles,491520
mws_top,bench_load_end_ns,386402
mws_top,bench_load_start_ns,22179
mws_top,bench_solve_cycles,29285
mws_top,cell_area_um2,19705.1
mws_top,core_area_um2,73483.6
mws_top,die_area_um2,75059.4
mws_top,excepted_endpoints,1406
mws_top,exceptions,10
mws_top,hold_slack_ns,0.014169
mws_top,max_delays_ns,7.2221
mws_top,period_ns,0.7407
mws_top,power_mw,119.199
mws_top,setup_slack_ns,0.008944
mws_top,synth_cells,100391
mws_top,timed_endpoints,83179
mws_top,wire_length_um,1.11555e+06
mws_top_eco,bench_band_cycles,491520
mws_top_eco,bench_load_end_ns,386402
mws_top_eco,bench_load_start_ns,22179
mws_top_eco,bench_solve_cycles,29285
mws_top_eco,cell_area_um2,19330
mws_top_eco,core_area_um2,73483.6
mws_top_eco,die_area_um2,75059.4
mws_top_eco,excepted_endpoints,1412
mws_top_eco,exceptions,10
mws_top_eco,hold_slack_ns,0.011444
mws_top_eco,max_delays_ns,7.2221
mws_top_eco,period_ns,0.7407
mws_top_eco,power_mw,118.108
mws_top_eco,setup_slack_ns,0.005424
mws_top_eco,synth_cells,104323
mws_top_eco,timed_endpoints,83174
mws_top_eco,wire_length_um,1.1034e+06
