source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build/7_cts.odb $repair_corners
set_propagated_clock [all_clocks]
file mkdir $build/reports

# ROUTE
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
foreach adjustment $route_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -verbose -congestion_report_file $build/reports/8_global_route.congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 8_global_route
