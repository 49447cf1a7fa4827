# Every group holds the same cells, all LVT like the flops: kind, master and count.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  inv   INVx1_ASAP7_75t_L    2
  buf   BUFx2_ASAP7_75t_L    2
  ao21  AO21x1_ASAP7_75t_L   1
  oa21  OA21x2_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L   1
  ao22  AO22x1_ASAP7_75t_L   1
  sdfh  SDFHx1_ASAP7_75t_L   1
  tielo TIELOx1_ASAP7_75t_L  1
  tiehi TIEHIx1_ASAP7_75t_L  1
}
set spare_prefix spare_

proc is_spare {inst} {
  string match $::spare_prefix* [$inst getName]
}

proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} { lappend spares $inst }
  }
  return $spares
}

# A stage that frees or unlocks cells calls this afterwards, so that no later
# step moves, sizes, buffers or removes a spare.
proc keep_spares {} {
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
    }
  }
}

# Centres of the registers, spares and clock gates aside. Global placement
# leaves some registers over a macro or hardened block, up to 40 um deep into
# a lane at the top, and legalization will take them out to the rows, so each
# of those is taken to the nearest edge of the halo around it.
proc spare_registers {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]] || [is_spare $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
      set edges [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] depth x y
    }
    lappend registers [list [$inst getName] $x $y]
  }
  return [lsort -index 0 $registers]
}

proc spare_nearest {registers x y} {
  set best ""
  set best_distance 1e30
  foreach register $registers {
    lassign $register name register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  return $best
}

proc spare_centroid {registers} {
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    set sum_x [expr {$sum_x + [lindex $register 1]}]
    set sum_y [expr {$sum_y + [lindex $register 2]}]
  }
  list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
}

# Marks a register as within reach of a centre, in the caller's cover.
proc spare_cover {member} {
  upvar 1 covered covered counts counts reached_by reached_by remaining remaining
  if {[dict exists $covered $member]} return
  dict set covered $member 1
  incr remaining -1
  foreach candidate [dict get $reached_by $member] {
    lset counts $candidate [expr {[lindex $counts $candidate] - 1}]
  }
}

proc spare_distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Indices of the registers within reach of a centre
proc spare_reached {centre registers reach} {
  set found {}
  set index 0
  foreach register $registers {
    if {[spare_distance $centre $register] <= $reach} { lappend found $index }
    incr index
  }
  return $found
}

# New group centres among the registers, beside the given ones: those of a
# greedy cover, each at the candidate that reaches the most registers not yet
# reached, and those at the register farthest from every centre until the
# count.
# Candidates are the registers nearest the middle of each bin of a grid,
# which keeps the cover quick on some ten thousand registers.
proc spare_centres {registers given count reach bin} {
  # BINS AND CANDIDATES
  set bins [dict create]
  set index 0
  foreach register $registers {
    lassign $register name x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $index
    incr index
  }
  set candidates {}
  dict for {key members} $bins {
    set inside [lmap member $members { lindex $registers $member }]
    lappend candidates [spare_nearest $inside {*}[spare_centroid $inside]]
  }
  set candidates [lsort -index 0 $candidates]

  # REACH OF EACH CANDIDATE
  set span [expr {$reach / $bin + 1}]
  set reached_by [dict create]
  set counts {}
  set candidate_index 0
  foreach candidate $candidates {
    lassign $candidate name centre_x centre_y
    set column [expr {$centre_x / $bin}]
    set row [expr {$centre_y / $bin}]
    set reached 0
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
      for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
        if {![dict exists $bins [list $i $j]]} continue
        foreach member [dict get $bins [list $i $j]] {
          if {[spare_distance $candidate [lindex $registers $member]] <= $reach} {
            dict lappend reached_by $member $candidate_index
            incr reached
          }
        }
      }
    }
    lappend counts $reached
    incr candidate_index
  }

  # COVER
  set covered [dict create]
  set remaining [llength $registers]
  foreach centre $given {
    foreach index [spare_reached $centre $registers $reach] { spare_cover $index }
  }
  set centres {}
  while {$remaining} {
    set best 0
    set best_count 0
    set candidate_index 0
    foreach reached $counts {
      if {$reached > $best_count} {
        set best $candidate_index
        set best_count $reached
      }
      incr candidate_index
    }
    if {$best_count == 0} {
      error "spares: $remaining registers lie beyond the reach of every candidate"
    }
    set centre [lindex $candidates $best]
    lappend centres $centre
    foreach index [spare_reached $centre $registers $reach] { spare_cover $index }
  }

  # FARTHEST REGISTERS
  set all [concat $given $centres]
  set distances [lmap register $registers {
    tcl::mathfunc::min {*}[lmap centre $all { spare_distance $centre $register }]
  }]
  set farthest {}
  while {[llength $all] < $count} {
    set centre [lindex $registers [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]]
    lappend farthest $centre
    lappend all $centre
    set distances [lmap register $registers nearest $distances { expr {min($nearest, [spare_distance $centre $register])} }]
  }
  return [list $centres $farthest]
}

proc place_spares {count radius anchors halo} {
  global spare_kinds spare_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scale [$block getDbUnitsPerMicron]
  set reach [expr {round($radius * $scale)}]
  set registers [spare_registers [expr {round($halo * $scale)}]]
  if {![llength $registers]} {
    error "spares: no register placed"
  }

  # PLACES OF THE REST
  # Legalization below moves every cell. Each one but the spares goes back to
  # its global placement afterwards, so the later stages start from the same
  # placement as without spares.
  set saved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend saved [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }

  # CELLS OF A GROUP
  set masters {}
  set width 0
  foreach {kind master_name number} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $number} {incr index} {
      lappend masters [list $kind $index $master]
      incr width [$master getWidth]
    }
  }
  set row_height [[lindex $masters 0 2] getHeight]
  set row_width [tcl::mathfunc::max {*}[lmap entry $masters { [lindex $entry 2] getWidth }] [expr {$width / 4}]]
  set core [$block getCoreArea]

  # CENTRES
  # A group goes at the register nearest the centroid of each anchor's
  # registers, then the cover and the farthest registers place the rest.
  set centres {}
  foreach pattern $anchors {
    set matched [lsearch -all -inline -glob -index 0 $registers $pattern]
    if {![llength $matched]} {
      error "spares: no register matches the anchor $pattern"
    }
    lappend centres [spare_nearest $matched {*}[spare_centroid $matched]]
  }
  lassign [spare_centres $registers $centres $count $reach [expr {10 * $scale}]] cover far_centres
  puts "spares: [llength $centres] groups at anchors, [llength $cover] for the cover, [llength $far_centres] at the farthest registers"
  lappend centres {*}$cover {*}$far_centres

  # GROUPS
  # Every input, clock and scan pins included, is tied low by the group's own
  # tie cell, and every output is left open. A group starts as a block of
  # four rows around its centre, so that legalization moves it little. Where
  # legalization takes a group so far that registers fall out of reach, groups
  # are added for them, and legalized in turn.
  set spares [dict create]
  set placed {}
  for {set round 0} {[llength $centres]} {incr round} {
    foreach centre $centres {
      lassign $centre name centre_x centre_y
      set tag [format %sg%02d $spare_prefix [dict size $spares]]
      set low [odb::dbNet_create $block ${tag}_low]
      set left [expr {max([$core xMin], min([$core xMax] - $row_width, $centre_x - $row_width / 2))}]
      set y [expr {max([$core yMin], min([$core yMax] - 4 * $row_height, $centre_y - 2 * $row_height))}]
      set x $left
      foreach entry $masters {
        lassign $entry kind index master
        if {$x + [$master getWidth] > $left + $row_width} {
          set x $left
          incr y $row_height
        }
        set inst [odb::dbInst_create $block $master ${tag}_${kind}_$index]
        foreach pin [$inst getITerms] {
          if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
          if {[$pin isInputSignal] || ($kind eq "tielo" && [$pin isOutputSignal])} {
            $pin connect $low
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        dict lappend spares $tag $inst
      }
    }

    # LEGAL PLACES
    detailed_placement
    keep_spares
    set placed {}
    set spread 0
    dict for {tag group} $spares {
      set places [lmap inst $group {
        set box [$inst getBBox]
        list $tag [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }]
      set mean [list $tag {*}[spare_centroid $places]]
      lappend placed $mean
      foreach place $places {
        set spread [expr {max($spread, [spare_distance $place $mean])}]
      }
    }
    set missed [lmap register $registers {
      if {[tcl::mathfunc::min {*}[lmap mean $placed { spare_distance $mean $register }]] <= $reach} continue
      set register
    }]
    set centres {}
    if {[llength $missed]} {
      # After three rounds the registers that are still out of reach are only
      # reported: registers that global placement left over a lane move at
      # legalization, and the rule is checked on the final layout
      # (scripts/check_spares.py).
      if {$round == 3} {
        set limit [expr {round($::spare_limit * $scale)}]
        set far [lmap register $missed {
          if {[tcl::mathfunc::min {*}[lmap mean $placed { spare_distance $mean $register }]] <= $limit} continue
          set register
        }]
        puts "spares: after $round rounds [llength $missed] registers lie beyond the reach, [llength $far] of them over $::spare_limit um: [lmap register $far { lindex $register 0 }]"
        break
      }
      set centres [lindex [spare_centres $missed {} 0 $reach [expr {10 * $scale}]] 0]
      puts "spares: legalization left [llength $missed] registers out of reach, [llength $centres] groups added"
    }
  }
  foreach entry $saved {
    lassign $entry inst location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
  }

  set farthest [tcl::mathfunc::max {*}[lmap register $registers {
    tcl::mathfunc::min {*}[lmap mean $placed { spare_distance $mean $register }]
  }]]
  puts [format "spares: %d groups of %d cells for %d registers, the farthest register %.1f um from a group's mean place, every spare within %.1f um of it" \
    [dict size $spares] [llength $masters] [llength $registers] [expr {double($farthest) / $scale}] [expr {double($spread) / $scale}]]
}

# Master, place, orientation, status and dont_touch of every spare, to compare
# across a stage that frees, moves or removes cells.
proc spare_places {} {
  set places [dict create]
  foreach inst [spare_instances] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $places
}

proc check_spares_kept {before stage} {
  set after [spare_places]
  set changed 0
  dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} { incr changed }
  }
  if {$changed || [dict size $after] != [dict size $before]} {
    error "$stage: $changed of [dict size $before] spare cells moved, resized, removed, unfixed or released, [dict size $after] left"
  }
  puts "$stage: [dict size $before] spare cells kept in place, fixed and dont_touch"
}
