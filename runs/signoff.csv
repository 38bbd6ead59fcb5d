name,figure,value
mws_top,bench_band_cycles,491520
mws_top,bench_load_end_ns,386402
mws_top,bench_load_start_ns,22179
mws_top,bench_solve_cycles,29285
mws_top,cell_area_um2,19518.2
mws_top,core_area_um2,73483.6
mws_top,die_area_um2,75059.4
mws_top,excepted_endpoints,1406
mws_top,exceptions,10
mws_top,hold_slack_ns,0.0138
mws_top,max_delays_ns,7.2221
mws_top,period_ns,0.7407
mws_top,power_mw,117.524
mws_top,setup_slack_ns,0.017596
mws_top,synth_cells,100155
mws_top,timed_endpoints,83171
mws_top,wire_length_um,1.11197e+06
