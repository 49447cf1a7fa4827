source flow/common.tcl
source flow/corners.tcl
source flow/plb_top_eco/eco.tcl
set ::clock_tree_built 1
load_corners $build/e5_repair.odb $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/reports
set spares_before [spare_places]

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

# HOLD ON EXTRACTED WIRES
# The router moves routed wires of the frozen design to make way, clock trunks
# among them: on base 1.2 a trunk into the dispatcher's and compactor's gates
# was rerouted, its leaf buffer's input slew rose from 57 to 79 ps, and base
# paths lost up to 6 ps of hold at FF. On the extracted wires, each end that
# misses hold takes hold cells of its own. The cells of the routed design keep
# their places and masters; only the new cells' nets are routed again.
proc hold_fix {round} {
  global platform build hold_margin hold_cells
  set block [ord::get_db_block]
  extract_wires
  set hold [worst_slack -min]
  puts [format "route: extracted wires, setup %.1f ps, hold %.1f ps" [worst_slack -max] $hold]
  if {$hold >= 0} { return 0 }
  set names [dict create]
  set held {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
    lappend held [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_dont_touch [get_cells $held]
  global_route -start_incremental
  set hold_lib_cells [get_lib_cells $hold_cells]
  unset_dont_use $hold_lib_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set_dont_use $hold_lib_cells
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      mark_new $inst
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells $held]
  keep_spares
  set nets {}
  foreach inst $added {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set term [lindex [$net getITerms] 0]
    if {$term ne ""} {
      $term disconnect
      $term connect $net
    }
  }
  global_route -end_incremental
  puts "route: hold round $round, [llength $added] hold cells added, [llength $nets] nets routed again"
  route_detail
  return [llength $added]
}
for {set round 1} {$round <= 2} {incr round} {
  if {[hold_fix $round] == 0} break
}
extract_wires
puts [format "route: after routing, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
check_spares_kept $spares_before route

save_stage e6_route
