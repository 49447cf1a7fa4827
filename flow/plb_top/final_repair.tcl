source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build/10_fill.odb $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# RESET BYPASSES
# Each reset synchronizer's test bypass is an AND-OR cell that the RTL
# instantiates, so that no hazard term lets the raw reset reach the registers
# with test_mode low. The stage stops if either bypass is missing or has become
# another cell.
foreach name {u_core_reset_sync.u_bypass u_apb_reset_sync.u_bypass} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "repair: reset bypass $name not found"
  }
  if {![string match AO22* [[$inst getMaster] getName]]} {
    error "repair: reset bypass $name is a [[$inst getMaster] getName]"
  }
  puts "repair: reset bypass $name is a [[$inst getMaster] getName]"
}

# TIMING ON EXTRACTED WIRES
# The routed top is timed on its extracted wires at the repair corners. Only a
# violation there changes the layout.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "repair: extracted wires, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Setup is repaired where it is under the flow's margin, hold where it misses.
if {$setup_before >= $setup_margin && $hold_before >= 0} {
  puts "repair: no violation, no cell changed"
} else {
  # REPAIR
  # Hold repair needs room beside the ends that miss, so the placed cells are
  # not locked: legalization may shift a few neighbours. Every cell that is new,
  # resized or moved has its nets routed again; the rest keep their wires.
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_hold
  detailed_placement
  set touched {}
  set changed_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[dict get $places $name] eq [$inst getLocation]} continue
      incr moved_cells
    }
    incr changed_cells
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "repair: $changed_cells cells new, resized or moved ($moved_cells moved), [llength $touched] nets routed again"
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $build/reports/11_repair.drc.rpt \
    -verbose 1
  filler_placement $fill_cells
  check_placement -verbose
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts [format "repair: after repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

save_stage 11_repair
write_verilog $build/11_repair.v
