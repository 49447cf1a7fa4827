name,figure,value
plb_lane,bench_cluster_pairs_per_kcycle,1995
plb_lane,cell_area_um2,2528.35
plb_lane,core_area_um2,8944.39
plb_lane,die_area_um2,9154.05
plb_lane,excepted_endpoints,0
plb_lane,exceptions,2
plb_lane,hold_slack_ns,0.007832
plb_lane,period_ns,1
plb_lane,power_mw,17.9983
plb_lane,setup_slack_ns,0.03597
plb_lane,synth_cells,14745
plb_lane,timed_endpoints,10822
plb_lane,wire_length_um,93948.9
plb_lane_1100,bench_cluster_pairs_per_kcycle,1995
plb_lane_1100,cell_area_um2,2640.57
plb_lane_1100,core_area_um2,8944.39
plb_lane_1100,die_area_um2,9154.05
plb_lane_1100,excepted_endpoints,0
plb_lane_1100,exceptions,2
plb_lane_1100,hold_slack_ns,0.007375
plb_lane_1100,period_ns,0.909
plb_lane_1100,power_mw,19.0604
plb_lane_1100,setup_slack_ns,0.03272
plb_lane_1100,synth_cells,15696
plb_lane_1100,timed_endpoints,10822
plb_lane_1100,wire_length_um,96551.3
plb_top,bench_cluster_pairs_per_kcycle,1995
plb_top,cell_area_um2,7317.1
plb_top,core_area_um2,70770
plb_top,die_area_um2,71380.5
plb_top,excepted_endpoints,3086
plb_top,exceptions,12
plb_top,hold_slack_ns,0.005141
plb_top,max_delays_ns,11
plb_top,period_ns,1
plb_top,power_mw,135.62
plb_top,setup_slack_ns,0.03844
plb_top,synth_cells,36117
plb_top,timed_endpoints,43982
plb_top,wire_length_um,533078
plb_top_1100,bench_cluster_pairs_per_kcycle,1995
plb_top_1100,cell_area_um2,7444.42
plb_top_1100,core_area_um2,70770
plb_top_1100,die_area_um2,71380.5
plb_top_1100,excepted_endpoints,3086
plb_top_1100,exceptions,12
plb_top_1100,hold_slack_ns,0.005909
plb_top_1100,max_delays_ns,10.909
plb_top_1100,period_ns,0.909
plb_top_1100,power_mw,143.148
plb_top_1100,setup_slack_ns,0.073375
plb_top_1100,synth_cells,36639
plb_top_1100,timed_endpoints,43982
plb_top_1100,wire_length_um,527548
plb_top_1100_eco,bench_cluster_pairs_per_kcycle,1995
plb_top_1100_eco,cell_area_um2,7455.72
plb_top_1100_eco,core_area_um2,70770
plb_top_1100_eco,die_area_um2,71380.5
plb_top_1100_eco,eco_cells_added_or_moved,146
plb_top_1100_eco,excepted_endpoints,3096
plb_top_1100_eco,exceptions,12
plb_top_1100_eco,hold_slack_ns,0.005947
plb_top_1100_eco,max_delays_ns,10.909
plb_top_1100_eco,period_ns,0.909
plb_top_1100_eco,power_mw,142.684
plb_top_1100_eco,setup_slack_ns,0.018399
plb_top_1100_eco,synth_cells,36651
plb_top_1100_eco,timed_endpoints,43992
plb_top_1100_eco,wire_length_um,530267
plb_top_eco,bench_cluster_pairs_per_kcycle,1995
plb_top_eco,cell_area_um2,7323.88
plb_top_eco,core_area_um2,70770
plb_top_eco,die_area_um2,71380.5
plb_top_eco,eco_cells_added_or_moved,84
plb_top_eco,excepted_endpoints,3094
plb_top_eco,exceptions,12
plb_top_eco,hold_slack_ns,0.004839
plb_top_eco,max_delays_ns,11
plb_top_eco,period_ns,1
plb_top_eco,power_mw,135.18
plb_top_eco,setup_slack_ns,0.015168
plb_top_eco,synth_cells,36235
plb_top_eco,timed_endpoints,43988
plb_top_eco,wire_length_um,534580
plb_top_metal,bench_cluster_pairs_per_kcycle,1995
plb_top_metal,cell_area_um2,7323.88
plb_top_metal,core_area_um2,70770
plb_top_metal,die_area_um2,71380.5
plb_top_metal,excepted_endpoints,3096
plb_top_metal,exceptions,12
plb_top_metal,hold_slack_ns,0.004861
plb_top_metal,max_delays_ns,11
plb_top_metal,metal_cells_changed,0
plb_top_metal,metal_nets_rerouted,22
plb_top_metal,period_ns,1
plb_top_metal,power_mw,135.181
plb_top_metal,setup_slack_ns,0.015168
plb_top_metal,synth_cells,36227
plb_top_metal,timed_endpoints,43992
plb_top_metal,wire_length_um,534886
