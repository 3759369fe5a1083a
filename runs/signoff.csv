name,figure,value
fbc_tile,bench_credit_cycles,12
fbc_tile,bench_latency_cycles,15
fbc_tile,bench_pixels_per_cycle,4
fbc_tile,cell_area_um2,5606.93
fbc_tile,core_area_um2,9039.16
fbc_tile,die_area_um2,9480.65
fbc_tile,excepted_endpoints,0
fbc_tile,exceptions,4
fbc_tile,hold_slack_ns,0.008251
fbc_tile,period_ns,0.888
fbc_tile,power_mw,13.3977
fbc_tile,setup_slack_ns,0.017296
fbc_tile,synth_cells,31260
fbc_tile,timed_endpoints,44634
fbc_tile,wire_length_um,207596
fbc_top,bench_pixels_per_cycle,32
fbc_top,cell_area_um2,8730.61
fbc_top,core_area_um2,118487
fbc_top,die_area_um2,119154
fbc_top,excepted_endpoints,840
fbc_top,exceptions,25
fbc_top,hold_slack_ns,0.003186
fbc_top,max_delays_ns,0.888
fbc_top,multicycles,3
fbc_top,period_ns,0.888
fbc_top,power_mw,184.673
fbc_top,setup_slack_ns,0.005698
fbc_top,synth_cells,42197
fbc_top,timed_endpoints,77529
fbc_top,wire_length_um,736971
