source flow/common.tcl
source flow/plb_top_eco/eco.tcl
source flow/plb_top_eco/config.tcl
load_stage $build/e2_patch.odb
set block [ord::get_db_block]

# FILLERS
# The rows are full of fillers. They are listed, so that the fill stage can put
# back each one that no new cell covers, under its own name and in its own place.
set handle [open $build/fillers.tsv w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
}
close $handle
remove_fillers

# START POINTS
# A copy of a routed cell starts at that cell's place. Every other new cell
# starts at the mean of what it connects to: the driver of each input and the
# loads of each output. A new flop is also drawn to the nearest bit of the
# register whose clock leaf it is to join. Cells that only meet other new
# cells follow them over a few rounds.
set new_insts [eco_instances]
set references [dict create]
foreach inst $new_insts {
  set setting [flop_setting $inst]
  if {[llength $setting]} {
    dict set references $inst [register_insts [lindex $setting 1]]
  }
}
set core [$block getCoreArea]
set copies {}
foreach inst $new_insts {
  set where($inst) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set x [odb::dbIntProperty_find $inst eco_x]
  if {$x ne "NULL"} {
    set where($inst) [list [$x getValue] [[odb::dbIntProperty_find $inst eco_y] getValue]]
    lappend copies $inst
  }
}
proc anchors {inst} {
  global where
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[$term isOutputSignal] == [$other isOutputSignal]} continue
      if {[info exists where($other_inst)]} {
        lappend points $where($other_inst) 1
      } elseif {[$other_inst isPlaced]} {
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [$other_inst getLocation] x y
        }
        lappend points [list $x $y] 2
      }
    }
    foreach port [$net getBTerms] {
      lassign [$port getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y] 2
      }
    }
  }
  if {[dict exists $::references $inst]} {
    lassign $where($inst) x y
    set nearest ""
    foreach other [dict get $::references $inst] {
      lassign [$other getLocation] other_x other_y
      set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $d < $nearest_distance} {
        set nearest [list $other_x $other_y]
        set nearest_distance $d
      }
    }
    if {$nearest ne ""} {
      lappend points $nearest 4
    }
  }
  return $points
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    if {$inst in $copies} continue
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach {point factor} [anchors $inst] {
      lassign $point x y
      set sum_x [expr {$sum_x + $factor * $x}]
      set sum_y [expr {$sum_y + $factor * $y}]
      incr weight $factor
    }
    if {$weight} {
      set where($inst) [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
    }
  }
}
foreach inst $new_insts {
  $inst setLocation {*}$where($inst)
  $inst setPlacementStatus PLACED
}

# LEGALIZE
# Every cell of the routed design is locked, so only new cells move. Spares
# stay FIRM, which legalization treats as fixed too.
set spares_before [spare_places]
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [odb::dbBoolProperty_find $inst eco_new] eq "NULL"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set before [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# MOVES
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
    incr moved
  }
}
set scale [$block getDbUnitsPerMicron]
set farthest 0.0
foreach inst $new_insts {
  lassign $where($inst) x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {double(abs($placed_x - $x) + abs($placed_y - $y)) / $scale}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "place: %d new cells placed, at most %.2f um from their start, %d cells of the routed design moved" \
  [llength $new_insts] $farthest $moved]
if {$moved} {
  error "place: $moved cells of the routed design moved"
}
check_spares_kept $spares_before place

save_stage e3_place
