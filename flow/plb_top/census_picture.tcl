# Picture of one class of the census of added cells (flow/plb_top/census.tcl):
# every cell of the class that the census lists is highlighted over the die.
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

# The class is a value of the census file's "class" column, or "hold" for the hold file.
set classes $env(CLASSES)
set handle [open $env(CENSUS) r]
gets $handle header
set columns [split $header \t]
set name_column [lsearch -exact $columns name]
set class_column [lsearch -exact $columns class]
set block [ord::get_db_block]
set count 0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set class [expr {$class_column < 0 ? "hold" : [lindex $fields $class_column]}]
  if {$class ni $classes} continue
  set name [lindex $fields $name_column]
  if {[$block findInst $name] eq "NULL"} { error "census_picture: no cell $name in the layout" }
  gui::highlight_inst $name 0
  incr count
}
close $handle
if {$count == 0} { error "census_picture: the census lists no cell of class $classes" }
puts "census_picture: $count cells of class $classes highlighted"

set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
  [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
save_image -area $area -width $env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $env(IMAGE)
