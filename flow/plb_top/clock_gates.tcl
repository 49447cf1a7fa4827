# Clock gates placed by their sinks, ahead of the tree.
#
# The placer puts each clock gate among the logic of its enable, so that a
# gate's branch can start far from its registers and reach them later than a
# free branch does; hold between registers of different branches then needs
# delay cells (run record *Top area recovery*). Each gate moves to the middle
# of its sinks, gates that drive registers first and then the gates above
# them, and legalization follows.

proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { return {} }
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend sinks $pin }
  }
  return $sinks
}

proc place_clock_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  # Depth: a gate that drives another gate comes after it.
  set level [dict create]
  foreach gate $gates { dict set level $gate 0 }
  for {set round 0} {$round < 8} {incr round} {
    foreach gate $gates {
      foreach pin [gate_sinks $gate] {
        set sink [$pin getInst]
        if {[dict exists $level $sink]} {
          dict set level $gate [expr {max([dict get $level $gate], [dict get $level $sink] + 1)}]
        }
      }
    }
  }
  set moved 0
  set total 0.0
  set ordered [lmap pair [lsort -integer -index 0 [lmap gate $gates { list [dict get $level $gate] $gate }]] {
    lindex $pair 1
  }]
  foreach gate $ordered {
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} continue
    set sx 0.0
    set sy 0.0
    foreach pin $sinks {
      lassign [[$pin getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {round($sx / [llength $sinks])}]
    set cy [expr {round($sy / [llength $sinks])}]
    lassign [$gate getLocation] x y
    set total [expr {$total + abs($cx - $x) + abs($cy - $y)}]
    $gate setLocation $cx $cy
    $gate setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  puts [format "clock_gates: %d gates moved to the middle of their sinks, %.1f um on average" $moved \
    [expr {$moved ? $total / $moved / [$block getDbUnitsPerMicron] : 0}]]
}
