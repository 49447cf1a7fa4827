source flow/common.tcl
source flow/corners.tcl
load_corners $build/6_detail_place.odb $repair_corners
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join the
# register tree's nearest leaf once it is built. Each keeps its own clock net,
# which may come from a clock gate, so that it only joins a leaf of that net.
set sram_pins {}
foreach macro $macros {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro} continue
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in $macro_clock_pin} {
        lappend sram_pins [list $pin [$pin getNet]]
        $pin disconnect
      }
    }
  }
}

# CLOCK GATES
# A level may place its clock gates by their sinks ahead of the tree.
if {[info exists clock_gate_script]} {
  source $clock_gate_script
  place_clock_gates
}

# Nets of the tree below a net, through the tree's buffers
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew \
  {*}[expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]

# Each SRAM clock pin joins the leaf net of its own clock whose nearest register lies closest to it.
foreach entry $sram_pins {
  lassign $entry sram root
  lassign [$sram getAvgXY] found x y
  if {!$found} {
    set x [[[$sram getInst] getBBox] xMin]
    set y [[[$sram getInst] getBBox] yMin]
  }
  set best ""
  set best_distance 1e30
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {$net ne $root && ![string match $clock_leaf_pattern [[[$driver getInst] getMaster] getName]]} continue
    foreach sink [$net getITerms] {
      if {![[[$sink getInst] getMaster] isSequential]} continue
      lassign [$sink getAvgXY] found sink_x sink_y
      if {!$found} continue
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
        set best_x $sink_x
        set best_y $sink_y
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net found for [[$sram getInst] getName]"
  }
  # A level can clock some SRAMs one tree level ahead of their registers, from
  # the net that drives the leaf buffer. Their input paths then need less hold
  # delay and their read paths gain setup, where the input paths have the setup
  # slack to give.
  set master [[[$sram getInst] getMaster] getName]
  if {[info exists sram_clock_early] && $master in $sram_clock_early && $best ne $root} {
    set best [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  }
  # A level can drive each SRAM clock pin from a buffer of its own on that leaf,
  # because the pin loads the leaf as much as a few dozen registers do.
  if {[info exists sram_clock_buffer]} {
    set name sram_clock_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    $sram connect $net
  } else {
    $sram connect $best
  }
  puts [format "cts: %s/%s on %s, %.1f um from its register" [[$sram getInst] getName] [[$sram getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# SRAM CLOCKS BY THEIR WRITERS
# A level may clock each SRAM no later than the registers that feed its
# inputs. The SRAM's own buffer then moves up the tree, one buffer level at a
# time and never across a clock gate, until the SRAM's clock arrives no later
# than the mean arrival at those registers' clock pins on the placement.
proc writer_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set arrival [get_property $start arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "cts: no register feeds [$inst getName]"
  }
  return [expr {$sum / $count}]
}

if {[info exists sram_clock_by_writers] && $sram_clock_by_writers && [info exists sram_clock_buffer]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach entry $sram_pins {
    set sram [lindex $entry 0]
    set inst [$sram getInst]
    set pin [get_pins "[$inst getName]/[[$sram getMTerm] getName]"]
    set target [writer_arrival $inst]
    set buffer [[[$sram getNet] getFirstOutput] getInst]
    set moves 0
    while {[get_property $pin arrival_max_rise] > $target} {
      set feed [[$buffer findITerm A] getNet]
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$parent eq "NULL"} break
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $parent
      incr moves
      estimate_parasitics -placement
    }
    puts [format "cts: %s/%s %.1f ps against its writers' %.1f ps, %d levels up" [$inst getName] [[$sram getMTerm] getName] \
      [get_property $pin arrival_max_rise] $target $moves]
  }
}

# SCAN ORDER
# A level may order its chains by clock leaf now that the tree stands, from the
# clock arrivals on the placement (flow/<level>/scan_order.tcl).
if {[info exists scan_order_script]} {
  source flow/scan.tcl
  source $scan_order_script
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  scan_order $scan_chains $scan_avoid_tail $build/scan_chains.txt FF $scan_order_skew_price $scan_order_skew_free
}

# PORT BUDGETS
# Port delays count from the mean clock arrival, so the SDC is read again now that the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 7_cts
