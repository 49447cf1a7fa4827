name,figure,value
plb_lane,bench_cluster_pairs_per_kcycle,1995
plb_lane,cell_area_um2,2512.5
plb_lane,core_area_um2,8944.39
plb_lane,die_area_um2,9154.05
plb_lane,excepted_endpoints,0
plb_lane,exceptions,2
plb_lane,hold_slack_ns,0.006788
plb_lane,period_ns,1
plb_lane,power_mw,17.9562
plb_lane,setup_slack_ns,0.030568
plb_lane,synth_cells,14745
plb_lane,timed_endpoints,10822
plb_lane,wire_length_um,93073.5
plb_top,bench_cluster_pairs_per_kcycle,1995
plb_top,cell_area_um2,7293.78
plb_top,core_area_um2,70770
plb_top,die_area_um2,71380.5
plb_top,excepted_endpoints,3086
plb_top,exceptions,12
plb_top,hold_slack_ns,0.002721
plb_top,max_delays_ns,11
plb_top,period_ns,1
plb_top,power_mw,135.598
plb_top,setup_slack_ns,0.083184
plb_top,synth_cells,36183
plb_top,timed_endpoints,43982
plb_top,wire_length_um,548226
plb_top_eco,bench_cluster_pairs_per_kcycle,1995
plb_top_eco,cell_area_um2,7308.55
plb_top_eco,core_area_um2,70770
plb_top_eco,die_area_um2,71380.5
plb_top_eco,eco_cells_added_or_moved,156
plb_top_eco,excepted_endpoints,3094
plb_top_eco,exceptions,12
plb_top_eco,hold_slack_ns,0.002698
plb_top_eco,max_delays_ns,11
plb_top_eco,period_ns,1
plb_top_eco,power_mw,135.224
plb_top_eco,setup_slack_ns,0.035478
plb_top_eco,synth_cells,36276
plb_top_eco,timed_endpoints,43988
plb_top_eco,wire_length_um,550985
