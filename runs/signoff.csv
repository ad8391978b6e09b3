name,figure,value
ptk_lane,bench_chirp_cycles,10754
ptk_lane,bench_latency_cycles,91
ptk_lane,cell_area_um2,652048
ptk_lane,core_area_um2,1.93971e+06
ptk_lane,die_area_um2,2.00606e+06
ptk_lane,excepted_endpoints,6
ptk_lane,exceptions,6
ptk_lane,hold_slack_ns,0.122989
ptk_lane,max_delays_ns,8.333
ptk_lane,period_ns,8.333
ptk_lane,power_mw,21.5913
ptk_lane,setup_slack_ns,0.25551
ptk_lane,synth_cells,31106
ptk_lane,timed_endpoints,27989
ptk_lane,wire_length_um,2.6044e+06
ptk_top,bench_chirp_cycles,10754
ptk_top,bench_latency_cycles,91
ptk_top,cell_area_um2,593220
ptk_top,core_area_um2,1.1014e+07
ptk_top,die_area_um2,1.14149e+07
ptk_top,excepted_endpoints,2400
ptk_top,exceptions,26
ptk_top,hold_slack_ns,0.116087
ptk_top,max_delays_ns,8.333
ptk_top,period_ns,8.333
ptk_top,power_mw,95.1633
ptk_top,setup_slack_ns,0.733318
ptk_top,synth_cells,14640
ptk_top,timed_endpoints,29596
ptk_top,wire_length_um,4.70222e+06
