set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# Every cell that the ECO added, from the cell-change list, is highlighted.
set names {}
set handle [open $env(CELLS) r]
while {[gets $handle line] >= 0} {
  lassign $line kind name
  if {$kind eq "added"} { lappend names $name }
}
close $handle
set block [ord::get_db_block]
set count 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} { error "picture: no cell $name in the ECO layout" }
  gui::highlight_inst $name 0
  incr count
}
if {$count == 0} { error "picture: the cell-change list names no added cell" }
puts "picture: $count added cells highlighted"

# Supply straps and wires hide the cells, so the picture shows cells, macros
# and pins over the die.
# VIEW=east gives a close view of the east strip, from the lanes' east edge to
# the die's; else the whole die.
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set x_min [$die xMin]
if {[info exists env(VIEW)] && $env(VIEW) eq "east"} {
  set x_min ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_lane_* [$inst getName]]} continue
    set edge [[$inst getBBox] xMax]
    if {$x_min eq "" || $edge > $x_min} { set x_min $edge }
  }
  if {$x_min eq ""} { error "picture: no lane instance found for the east view" }
}
set area [list [expr {$x_min / double($unit)}] [expr {[$die yMin] / double($unit)}] \
  [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
# VIEW=cells gives a close view of the highlighted cells, 30 um round them.
if {[info exists env(VIEW)] && $env(VIEW) eq "cells"} {
  set boxes [lmap name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    $inst getBBox
  }]
  set margin [expr {30.0 * $unit}]
  set area [list \
    [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin) / double($unit)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin) / double($unit)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin) / double($unit)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin) / double($unit)}]]
}
# The layout viewer's highlight is faint, so each added cell's middle and the
# picture's area go to files beside the picture, from which dots are drawn.
set handle [open $env(IMAGE).cells.tsv w]
puts $handle "name\tclass\tx_um\ty_um"
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  set box [$inst getBBox]
  puts $handle [format "%s\tadded\t%.3f\t%.3f" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}
close $handle
set handle [open $env(IMAGE).area w]
puts $handle [join $area ,]
close $handle

save_image -area $area -width $env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $env(IMAGE)
