source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build/8_global_route.odb $repair_corners
set_propagated_clock [all_clocks]
file mkdir $build/reports

# ROUTE
detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -output_drc $build/reports/9_detail_route.drc.rpt \
  -verbose 1

# The router's patches live only in the database, so it is saved before any extraction.
save_stage 9_detail_route
