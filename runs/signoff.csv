name,figure,value
ptk_lane,bench_chirp_cycles,10754
ptk_lane,bench_latency_cycles,91
ptk_lane,cell_area_um2,652923
ptk_lane,core_area_um2,1.93971e+06
ptk_lane,die_area_um2,2.00606e+06
ptk_lane,excepted_endpoints,6
ptk_lane,exceptions,6
ptk_lane,hold_slack_ns,0.122376
ptk_lane,max_delays_ns,8.333
ptk_lane,period_ns,8.333
ptk_lane,power_mw,21.6765
ptk_lane,setup_slack_ns,0.261753
ptk_lane,synth_cells,31106
ptk_lane,timed_endpoints,27989
ptk_lane,wire_length_um,2.60806e+06
ptk_top,bench_chirp_cycles,10754
ptk_top,bench_latency_cycles,91
ptk_top,cell_area_um2,586933
ptk_top,core_area_um2,1.1014e+07
ptk_top,die_area_um2,1.14149e+07
ptk_top,excepted_endpoints,2400
ptk_top,exceptions,27
ptk_top,hold_slack_ns,0.123528
ptk_top,max_delays_ns,8.333
ptk_top,period_ns,8.333
ptk_top,power_mw,95.3064
ptk_top,setup_slack_ns,0.483653
ptk_top,synth_cells,14640
ptk_top,timed_endpoints,25669
ptk_top,wire_length_um,4.7107e+06
