name,figure,value
ptk_lane,bench_chirp_cycles,11522
ptk_lane,bench_latency_cycles,91
ptk_lane,cell_area_um2,470098
ptk_lane,core_area_um2,1.68932e+06
ptk_lane,die_area_um2,1.75147e+06
ptk_lane,excepted_endpoints,6
ptk_lane,exceptions,6
ptk_lane,hold_slack_ns,0.100239
ptk_lane,max_delays_ns,8.333
ptk_lane,period_ns,8.333
ptk_lane,power_mw,15.1817
ptk_lane,setup_slack_ns,0.24848
ptk_lane,synth_cells,26473
ptk_lane,timed_endpoints,19073
ptk_lane,wire_length_um,1.9884e+06
ptk_top,bench_chirp_cycles,11522
ptk_top,bench_latency_cycles,91
ptk_top,cell_area_um2,629553
ptk_top,core_area_um2,9.83245e+06
ptk_top,die_area_um2,1.02117e+07
ptk_top,excepted_endpoints,2400
ptk_top,exceptions,27
ptk_top,hold_slack_ns,0.121177
ptk_top,max_delays_ns,8.333
ptk_top,period_ns,8.333
ptk_top,power_mw,69.7243
ptk_top,setup_slack_ns,0.200035
ptk_top,synth_cells,14640
ptk_top,timed_endpoints,25669
ptk_top,wire_length_um,4.88584e+06
