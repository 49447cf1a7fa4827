source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build/m1_rewire.odb $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/reports

# GLOBAL ROUTE
# Only the nets whose pins changed are routed again. No cell is added, so the
# hold cells of the ECO's route stage have no place here; a hold miss is
# mended with a spare buffer, rewired as delay by the patch.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
foreach adjustment $route_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
set nets {}
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net metal_touched] ne "NULL"} { lappend nets $net }
}
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # Each net is reconnected once inside the session, so that the global router
  # takes it up. Spares are dont_touch, which the database enforces on every
  # connection, so a spare's pin is freed for that and held again.
  set term [lindex [$net getITerms] 0]
  if {$term ne ""} {
    set inst [$term getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term disconnect
    $term connect $net
    $inst setDoNotTouch $held
  }
}
global_route -end_incremental
puts "route: [llength $nets] nets routed again"

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -output_drc $build/reports/m2_route.drc.rpt \
  -verbose 1

extract_wires
puts [format "route: after routing, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

save_stage m2_route
write_verilog $build/m2_route.v
