name,figure,value
hst_lane,bench_cycles,15211
hst_lane,bench_dwell_loop_cycles,12
hst_lane,bench_same_bin_cycles,1
hst_lane,bench_stamps_per_cycle,4
hst_lane,cell_area_um2,404328
hst_lane,core_area_um2,1.32779e+06
hst_lane,die_area_um2,1.33791e+06
hst_lane,excepted_endpoints,192
hst_lane,exceptions,11
hst_lane,hold_slack_ns,0.064342
hst_lane,max_delays_ns,7.692
hst_lane,period_ns,7.692
hst_lane,power_mw,20.0859
hst_lane,setup_slack_ns,0.972162
hst_lane,synth_cells,21680
hst_lane,timed_endpoints,13492
hst_lane,wire_length_um,1.2792e+06
hst_top,bench_cycles,15211
hst_top,bench_dwell_loop_cycles,12
hst_top,bench_same_bin_cycles,1
hst_top,bench_stamps_per_cycle,4
hst_top,cell_area_um2,331966
hst_top,core_area_um2,6.88375e+06
hst_top,die_area_um2,6.92224e+06
hst_top,excepted_endpoints,726
hst_top,exceptions,11
hst_top,hold_slack_ns,0.049423
hst_top,max_delays_ns,7.692
hst_top,period_ns,7.692
hst_top,power_mw,97.4634
hst_top,setup_slack_ns,0.832266
hst_top,synth_cells,16279
hst_top,timed_endpoints,12618
hst_top,wire_length_um,1.44796e+06
