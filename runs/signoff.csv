name,figure,value
hst_lane,cell_area_um2,409686
hst_lane,core_area_um2,1.28947e+06
hst_lane,die_area_um2,1.29937e+06
hst_lane,excepted_endpoints,200
hst_lane,exceptions,11
hst_lane,hold_slack_ns,0.007859
hst_lane,max_delays_ns,7.692
hst_lane,period_ns,7.692
hst_lane,power_mw,15.4269
hst_lane,setup_slack_ns,0.686946
hst_lane,synth_cells,20795
hst_lane,timed_endpoints,13543
hst_lane,wire_length_um,1.32655e+06
hst_top,bench_cycles,15211
hst_top,bench_dwell_loop_cycles,12
hst_top,bench_same_bin_cycles,1
hst_top,bench_stamps_per_cycle,4
hst_top,cell_area_um2,339696
hst_top,core_area_um2,6.69223e+06
hst_top,die_area_um2,6.72922e+06
hst_top,excepted_endpoints,852
hst_top,exceptions,11
hst_top,hold_slack_ns,0.101102
hst_top,max_delays_ns,7.692
hst_top,period_ns,7.692
hst_top,power_mw,79.4731
hst_top,setup_slack_ns,0.784277
hst_top,synth_cells,16726
hst_top,timed_endpoints,12945
hst_top,wire_length_um,1.57674e+06
hst_top_eco,bench_cycles,15211
hst_top_eco,bench_dwell_loop_cycles,12
hst_top_eco,bench_same_bin_cycles,1
hst_top_eco,bench_stamps_per_cycle,4
hst_top_eco,cell_area_um2,325846
hst_top_eco,core_area_um2,6.69223e+06
hst_top_eco,die_area_um2,6.72922e+06
hst_top_eco,excepted_endpoints,826
hst_top_eco,exceptions,11
hst_top_eco,hold_slack_ns,0.055989
hst_top_eco,max_delays_ns,7.692
hst_top_eco,period_ns,7.692
hst_top_eco,power_mw,123.562
hst_top_eco,setup_slack_ns,0.208767
hst_top_eco,synth_cells,16294
hst_top_eco,timed_endpoints,12770
hst_top_eco,wire_length_um,1.53966e+06
