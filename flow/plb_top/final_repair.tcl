source flow/common.tcl
source flow/corners.tcl
source flow/spares.tcl
set ::clock_tree_built 1
load_corners $build/10_fill.odb $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spares_before [spare_places]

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

# HOLD RECOVERY
# Hold repair ahead of routing reads some paths worse than the extracted wires
# do, and the hold buffers that it put there stay: in the top of commit
# 0851d4f the worst hold path through a hold buffer had a median slack of
# 34 ps at FF, and two such buffers added 83 ps at SS to the worst setup path
# (run record *Top area recovery*). On the extracted wires, a hold buffer goes
# where every corner keeps the hold margin and a guard without it: along a
# chain of hold buffers each fed by the one before, as many as the chain's
# slack allows, the smallest delays first; elsewhere one buffer of a group of
# hold buffers that feed each other. Timing and hold repair then follow.
proc is_hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc buffer_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

# The hold buffers that a hold buffer's output feeds, and whether it feeds anything else
proc hold_loads {inst} {
  set out [[buffer_output $inst] getNet]
  set holds {}
  set others 0
  if {$out eq "NULL"} { return [list {} 0] }
  incr others [llength [$out getBTerms]]
  foreach pin [$out getITerms] {
    if {![$pin isInputSignal]} continue
    if {[is_hold_buffer [$pin getInst]]} { lappend holds [$pin getInst] } else { incr others }
  }
  return [list $holds $others]
}

# Delay of a buffer and slack at one corner, along the worst hold path through it
proc hold_path_figures {inst corner} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set paths [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y]]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set at_a ""
  set at_y ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "[$inst getName]/A"} { set at_a [get_property $point arrival] }
    if {$pin eq "[$inst getName]/Y"} { set at_y [get_property $point arrival] }
  }
  if {$at_a eq "" || $at_y eq ""} { return {} }
  return [list [get_property $path slack] [expr {$at_y - $at_a}]]
}

proc find_root {parent inst} {
  while {[dict get $parent $inst] ne $inst} { set inst [dict get $parent $inst] }
  return $inst
}

proc hold_recovery {corners margin guard} {
  set block [ord::get_db_block]
  set holds {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} { lappend holds $inst }
  }
  # GROUPS: hold buffers joined through the nets between them
  set parent [dict create]
  foreach inst $holds { dict set parent $inst $inst }
  set feeds [dict create]
  foreach inst $holds {
    lassign [hold_loads $inst] loads others
    dict set feeds $inst [list $loads $others]
    foreach load $loads {
      set a [find_root $parent $inst]
      set b [find_root $parent $load]
      if {$a ne $b} { dict set parent $a $b }
    }
  }
  set groups [dict create]
  foreach inst $holds { dict lappend groups [find_root $parent $inst] $inst }

  set removed {}
  set untimed 0
  dict for {root members} $groups {
    # A chain: every member but one feeds exactly one hold buffer and nothing else.
    set chain 1
    set ends 0
    foreach inst $members {
      lassign [dict get $feeds $inst] loads others
      if {[llength $loads] == 0} { incr ends } elseif {[llength $loads] > 1 || $others} { set chain 0 }
    }
    if {$ends != 1} { set chain 0 }
    # Figures of each member at each corner
    set figures [dict create]
    set ok 1
    foreach inst $members {
      foreach corner $corners {
        set found [hold_path_figures $inst $corner]
        if {![llength $found]} { set ok 0; break }
        dict set figures $inst $corner $found
      }
      if {!$ok} break
    }
    if {!$ok} { incr untimed; continue }
    if {$chain} {
      # The chain's paths all pass its last member: its slack at each corner is the room.
      set room [dict create]
      foreach corner $corners {
        set worst 1e30
        foreach inst $members { set worst [expr {min($worst, [lindex [dict get $figures $inst $corner] 0])}] }
        dict set room $corner [expr {$worst - $margin - $guard}]
      }
      set order [lsort -real -index 0 [lmap inst $members {
        list [lindex [dict get $figures $inst [lindex $corners end]] 1] $inst
      }]]
      foreach entry $order {
        set inst [lindex $entry 1]
        set fits 1
        foreach corner $corners {
          if {[lindex [dict get $figures $inst $corner] 1] > [dict get $room $corner]} { set fits 0 }
        }
        if {!$fits} continue
        foreach corner $corners {
          dict set room $corner [expr {[dict get $room $corner] - [lindex [dict get $figures $inst $corner] 1]}]
        }
        lappend removed $inst
      }
    } else {
      # One member at most: the one that leaves the most room.
      set best ""
      set best_room 0
      foreach inst $members {
        set left 1e30
        foreach corner $corners {
          lassign [dict get $figures $inst $corner] slack delay
          set left [expr {min($left, $slack - $delay - $margin - $guard)}]
        }
        if {$left >= 0 && ($best eq "" || $left > $best_room)} {
          set best $inst
          set best_room $left
        }
      }
      if {$best ne ""} { lappend removed $best }
    }
  }

  # The nets on both sides of each removed buffer; one of them stays and is routed again.
  set net_names {}
  foreach inst $removed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend net_names [$net getName] }
    }
  }
  set names [lmap inst $removed { $inst getName }]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "repair: hold recovery removed [llength $names] of [llength $holds] hold buffers ([dict size $groups] groups, $untimed untimed)"
  return [lsort -unique $net_names]
}

# TIMING ON EXTRACTED WIRES
# The routed top is timed on its extracted wires at the repair corners, and
# repaired in rounds until the extracted wires show no violation: setup under
# the flow's margin, hold under zero. The first round recovers hold buffers.
extract_wires
puts [format "repair: extracted wires, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

set round 0
while {1} {
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  set recover [expr {$round == 0 && [info exists hold_recovery_guard]}]
  if {!$recover && $setup_before >= $setup_margin && $hold_before >= 0} {
    puts "repair: no violation after round $round"
    break
  }
  if {$round >= 3} {
    puts [format "repair: stopped after %d rounds, setup %.1f ps, hold %.1f ps" $round $setup_before $hold_before]
    break
  }
  incr round

  # REPAIR
  # Hold repair needs room beside the ends that miss, so the placed cells are
  # not locked: legalization may shift a few neighbours. Every cell that is new,
  # resized or moved has its nets routed again, and so does the net that stays
  # of each removed buffer; the rest keep their wires.
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  set merged {}
  if {$recover} {
    set merged [hold_recovery $repair_corners $hold_margin $hold_recovery_guard]
  }
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_hold
  detailed_placement
  set touched {}
  foreach name $merged {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend touched $net }
  }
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
  puts "repair: round $round, $changed_cells cells new, resized or moved ($moved_cells moved), [llength $touched] nets routed again"
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $build/reports/11_repair.drc.rpt \
    -verbose 1
  filler_placement $fill_cells
  check_placement -verbose
  extract_wires
  puts [format "repair: after round %d, setup %.1f ps, hold %.1f ps" $round [worst_slack -max] [worst_slack -min]]
}
check_spares_kept $spares_before repair

save_stage 11_repair
write_verilog $build/11_repair.v
