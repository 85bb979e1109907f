name,figure,value
asrc,bench_frame_cycles,143
asrc,bench_idle_end_ns,646304
asrc,bench_idle_start_ns,479641
asrc,bench_lanes,8
asrc,bench_play_end_ns,2.04516e+06
asrc,bench_play_start_ns,1.71183e+06
asrc,cell_area_um2,493277
asrc,core_area_um2,7.12372e+06
asrc,die_area_um2,7.2394e+06
asrc,excepted_endpoints,858
asrc,exceptions,15
asrc,frame_cycles_over_bound,-1
asrc,hold_slack_ns,0.13461
asrc,max_delays_ns,13.333
asrc,period_ns,13.333
asrc,power_mw,57.3874
asrc,setup_slack_ns,0.568031
asrc,synth_cells,28434
asrc,timed_endpoints,31545
asrc,wire_length_um,3.38517e+06
asrc_reset_eco,bench_frame_cycles,143
asrc_reset_eco,bench_idle_end_ns,646304
asrc_reset_eco,bench_idle_start_ns,479641
asrc_reset_eco,bench_lanes,8
asrc_reset_eco,bench_play_end_ns,2.04516e+06
asrc_reset_eco,bench_play_start_ns,1.71183e+06
asrc_reset_eco,cell_area_um2,493318
asrc_reset_eco,core_area_um2,7.12372e+06
asrc_reset_eco,die_area_um2,7.2394e+06
asrc_reset_eco,excepted_endpoints,858
asrc_reset_eco,exceptions,15
asrc_reset_eco,frame_cycles_over_bound,-1
asrc_reset_eco,hold_slack_ns,0.13461
asrc_reset_eco,max_delays_ns,13.333
asrc_reset_eco,period_ns,13.333
asrc_reset_eco,power_mw,57.3875
asrc_reset_eco,setup_slack_ns,0.565452
asrc_reset_eco,synth_cells,28424
asrc_reset_eco,timed_endpoints,31540
asrc_reset_eco,wire_length_um,3.3858e+06
