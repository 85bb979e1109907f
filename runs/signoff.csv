name,figure,value
asrc,bench_frame_cycles,143
asrc,bench_idle_end_ns,646304
asrc,bench_idle_start_ns,479641
asrc,bench_lanes,8
asrc,bench_play_end_ns,2.04516e+06
asrc,bench_play_start_ns,1.71183e+06
asrc,cell_area_um2,500540
asrc,core_area_um2,7.12372e+06
asrc,die_area_um2,7.2394e+06
asrc,excepted_endpoints,858
asrc,exceptions,15
asrc,frame_cycles_over_bound,-1
asrc,hold_slack_ns,0.124571
asrc,max_delays_ns,13.333
asrc,period_ns,13.333
asrc,power_mw,57.2053
asrc,setup_slack_ns,0.236241
asrc,synth_cells,29476
asrc,timed_endpoints,32067
asrc,wire_length_um,3.32806e+06
asrc_fix_eco,bench_frame_cycles,143
asrc_fix_eco,bench_idle_end_ns,646304
asrc_fix_eco,bench_idle_start_ns,479641
asrc_fix_eco,bench_lanes,8
asrc_fix_eco,bench_play_end_ns,2.04516e+06
asrc_fix_eco,bench_play_start_ns,1.71183e+06
asrc_fix_eco,cell_area_um2,492880
asrc_fix_eco,core_area_um2,7.12372e+06
asrc_fix_eco,die_area_um2,7.2394e+06
asrc_fix_eco,excepted_endpoints,858
asrc_fix_eco,exceptions,15
asrc_fix_eco,frame_cycles_over_bound,-1
asrc_fix_eco,hold_slack_ns,0.106176
asrc_fix_eco,max_delays_ns,13.333
asrc_fix_eco,period_ns,13.333
asrc_fix_eco,power_mw,57.0158
asrc_fix_eco,setup_slack_ns,0.402391
asrc_fix_eco,synth_cells,28579
asrc_fix_eco,timed_endpoints,31698
asrc_fix_eco,wire_length_um,3.23947e+06
