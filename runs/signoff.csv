name,figure,value
ptk_lane,bench_chirp_cycles,11522
ptk_lane,bench_latency_cycles,91
ptk_lane,cell_area_um2,478748
ptk_lane,core_area_um2,1.70102e+06
ptk_lane,die_area_um2,1.76338e+06
ptk_lane,excepted_endpoints,6
ptk_lane,exceptions,6
ptk_lane,hold_slack_ns,0.094194
ptk_lane,max_delays_ns,8.333
ptk_lane,period_ns,8.333
ptk_lane,power_mw,15.2979
ptk_lane,setup_slack_ns,0.194306
ptk_lane,synth_cells,26703
ptk_lane,timed_endpoints,19501
ptk_lane,wire_length_um,2.08107e+06
ptk_top,bench_chirp_cycles,11522
ptk_top,bench_latency_cycles,91
ptk_top,cell_area_um2,611338
ptk_top,core_area_um2,9.88796e+06
ptk_top,die_area_um2,1.02683e+07
ptk_top,excepted_endpoints,2406
ptk_top,exceptions,27
ptk_top,hold_slack_ns,0.114708
ptk_top,max_delays_ns,8.333
ptk_top,period_ns,8.333
ptk_top,power_mw,70.0182
ptk_top,setup_slack_ns,0.509808
ptk_top,synth_cells,14252
ptk_top,timed_endpoints,24092
ptk_top,wire_length_um,4.70191e+06
