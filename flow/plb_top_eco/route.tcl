source flow/common.tcl
source flow/corners.tcl
source flow/plb_top_eco/eco.tcl
set ::clock_tree_built 1
load_corners $build/e5_repair.odb $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/reports

# GLOBAL ROUTE
# Only the nets whose pins changed are routed again. Their old wires go, and
# each is reconnected once inside the incremental session, so that the global
# router takes it up.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
foreach adjustment $route_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
proc reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set term [lindex [$net getITerms] 0]
    if {$term ne ""} {
      $term disconnect
      $term connect $net
    }
  }
  global_route -end_incremental
}
set nets [touched_nets]
reroute $nets
puts "route: [llength $nets] nets routed again"

# DETAILED ROUTE
# A pin that the router finds no access to (DRT-1231) can stop it on a net
# that the ECO did not touch. That net's wire is destroyed too, and the
# router runs once more.
proc route_detail {} {
  global min_layer max_layer build
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $build/reports/e6_route.drc.rpt \
    -verbose 1
}
if {[catch route_detail message]} {
  puts "route: detailed route stopped: $message"
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  set blocked {}
  foreach name [regexp -all -inline {net \S+} $message] {
    set net [$block findNet [lindex $name 1]]
    if {$net ne "NULL"} {
      mark_touched $net
      lappend blocked $net
    }
  }
  if {![llength $blocked]} {
    error "route: no net named in $message"
  }
  reroute $blocked
  route_detail
}

save_stage e6_route
