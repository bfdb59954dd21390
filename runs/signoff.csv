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
