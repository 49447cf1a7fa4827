source flow/common.tcl
source flow/plb_top_eco/eco.tcl
load_stage $build/e6_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# FILLERS
# Each filler of the routed design comes back in its own place unless a new
# cell covers it. The gaps that are left take new fillers.
set taken {}
foreach inst [eco_instances] {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped 0
set handle [open $build/fillers.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master x y orient
  set cell [$db findMaster $master]
  set x_end [expr {$x + [$cell getWidth]}]
  set y_end [expr {$y + [$cell getHeight]}]
  set covered 0
  foreach box $taken {
    lassign $box x_min y_min x_max y_max
    if {$x < $x_max && $x_end > $x_min && $y < $y_max && $y_end > $y_min} {
      set covered 1
      break
    }
  }
  if {$covered} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
set before [llength [$block getInsts]]
filler_placement -prefix eco_fill_ $fill_cells
set added [expr {[llength [$block getInsts]] - $before}]
check_placement -verbose
puts "fill: $restored fillers put back, $dropped under new cells, $added new fillers"

# CHANGES AGAINST THE ROUTED DESIGN
set new_cells 0
foreach inst [eco_instances] {
  incr new_cells
}
set removed {}
set handle [open $build/removed_cells.txt]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend removed [lindex [split $line " "] 0]
  }
}
close $handle
puts "fill: $new_cells cells added, [llength $removed] removed, [llength [touched_nets]] nets routed again"

# FROZEN EXCEPTIONS
# Sign-off counts each new flop as a change of the clock tree and each removed
# cell as a change of the placement. Their names follow the base database, so
# the list is written here, for the sign-off configuration to include.
set names {}
foreach inst [eco_instances] {
  if {[odb::dbStringProperty_find $inst eco_clock] ne "NULL"} {
    lappend names [$inst getName]
  }
}
lappend names {*}$removed
set handle [open $build/frozen.toml w]
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name $names {
  puts $handle "  '$name',"
}
puts $handle "\]"
close $handle

save_stage e7_fill
write_verilog $build/e7_fill.v
