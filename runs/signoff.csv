name,figure,value
mws_top,bench_band_cycles,491520
mws_top,bench_load_end_ns,386402
mws_top,bench_load_start_ns,22179
mws_top,bench_solve_cycles,29285
mws_top,cell_area_um2,19175.5
mws_top,core_area_um2,65528.4
mws_top,die_area_um2,67016.7
mws_top,excepted_endpoints,1404
mws_top,exceptions,10
mws_top,hold_slack_ns,0.010092
mws_top,max_delays_ns,7.2221
mws_top,period_ns,0.7407
mws_top,power_mw,164.839
mws_top,setup_slack_ns,0.012028
mws_top,synth_cells,99955
mws_top,timed_endpoints,83265
mws_top,wire_length_um,1.08621e+06
