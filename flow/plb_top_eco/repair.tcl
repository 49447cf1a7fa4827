source flow/common.tcl
source flow/corners.tcl
source flow/plb_top_eco/eco.tcl
source flow/plb_top_eco/config.tcl
set ::clock_tree_built 1
load_corners $build/e4_scan_clock.odb $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spares_before [spare_places]

# TIMING ON GLOBAL ROUTES
# The new and rewired nets get global routes of their own, and the design is
# timed on the global routes of every net.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
foreach adjustment $route_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -start_incremental
foreach net [touched_nets] {
  set term [lindex [$net getITerms] 0]
  if {$term ne ""} {
    $term disconnect
    $term connect $net
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "repair: global routes, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# Repair may only size the new cells and buffer the new and rewired nets.
# Every other cell and net is held, and the cells that repair adds count
# against a budget. It always runs, because a rewired net can break a
# design rule (slew, capacitance, length) while timing is met.
set budget [expr {[info exists env(ECO_REPAIR_BUDGET)] ? $env(ECO_REPAIR_BUDGET) : $eco_repair_budget}]
set new_insts [eco_instances]
set held_insts {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_new] eq "NULL"} {
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_insts]
set_dont_touch [get_nets $held_nets]
set names [dict create]
set places [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] [[$inst getMaster] getName]
  if {[odb::dbBoolProperty_find $inst eco_new] eq "NULL"} {
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
global_route -start_incremental

# HOLD DURING SETUP REPAIR
# A grade may time setup repair without hold checks. On global routes the
# base's scan paths read up to 13 ps short of hold, where the extracted wires
# give them +5 ps, and the repair took back every step that moved them.
# Hold is timed again for the hold repair below and after routing.
set hold_free_ends {}
if {[info exists eco_setup_without_hold] && $eco_setup_without_hold} {
  set hold_free_ends [all_registers -data_pins]
  set_false_path -hold -to $hold_free_ends
}

# SIZING FIRST
# The copied cells keep the drive that synthesis gave them without wires,
# and most of their misses close by sizing alone. Buffers come only where
# sizing leaves a miss, and then with no margin beyond the SDC's.
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_cell_moves
  set setup_sized [worst_slack -max]
  puts [format "repair: sizing alone, setup %.1f ps" $setup_sized]
  if {$setup_sized < 0} {
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap -skip_cell_moves
  }
  # What buffering leaves goes to the whole repair, pin swaps and logic
  # rebuilt included.
  if {[worst_slack -max] < 0} {
    puts [format "repair: buffered, setup %.1f ps" [worst_slack -max]]
    repair_timing -setup -setup_margin 0 -skip_cell_moves
  }
}

# DESIGN RULES
# Then the nets that new cells drive get the base's design-rule repair (slew,
# capacitance, length), with margins (percent) for what detailed routing adds
# to the global routes, and setup is repaired again where that cost it. Run
# ahead of timing repair, its buffers on the new logic cost 60 ps of setup
# that timing repair could not win back. Routed nets that only gained a load
# keep their buffering here.
set base_driven {}
foreach net [touched_nets] {
  set new_driver 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [odb::dbBoolProperty_find [$term getInst] eco_new] ne "NULL"} {
      set new_driver 1
    }
  }
  if {!$new_driver} {
    lappend base_driven [$net getName]
  }
}
if {[llength $base_driven]} {
  set_dont_touch [get_nets $base_driven]
}
repair_design -slew_margin 10 -cap_margin 10
if {[llength $base_driven]} {
  unset_dont_touch [get_nets $base_driven]
}
puts [format "repair: design rules, setup %.1f ps" [worst_slack -max]]
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_cell_moves
}

# HOLD
if {[llength $hold_free_ends]} {
  unset_path_exceptions -hold -to $hold_free_ends
}
# Only ends that miss the margin take hold cells. The padding that the
# repair gives narrow passes cost over a hundred cells on the ECO.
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
if {[llength $added] > $budget} {
  error "repair: [llength $added] cells added, over the budget of $budget"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The cells of the routed design keep their places and masters.
set changed 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $place || [[$inst getMaster] getName] ne [dict get $names $name]} {
    incr changed
  }
}
if {$changed} {
  error "repair: $changed cells of the routed design were moved, resized or removed"
}
global_route -end_incremental
unset_dont_touch [get_cells $held_insts]
unset_dont_touch [get_nets $held_nets]
# The spares were among the held cells and nets, and stay dont_touch.
keep_spares
check_spares_kept $spares_before repair
estimate_parasitics -global_routing
puts [format "repair: %d cells added, setup %.1f ps, hold %.1f ps" [llength $added] [worst_slack -max] [worst_slack -min]]

save_stage e5_repair
