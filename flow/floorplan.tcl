source flow/common.tcl
source flow/scan.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_libraries SS
read_verilog $build/synth/$top.v
link_design $top
read_constraints
set_wire_values
set_dont_use $dont_use

# OUTLINE
# The core is fixed in the level's settings. The synthesized cells, each flop at
# the size of its scan twin, are reported against it for the record.
set db [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
  if {[$master getName] in $blocks} {
    set block_area [expr {$block_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $scale}]
set row_height [expr {double([$site getHeight]) / $scale}]
foreach {name size step} [list width $core_width $site_width height $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: core $name $size um is not a whole number of steps of $step um"
  }
}
set own_area [expr {$core_width * $core_height - $block_area}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, %.1f%% of the core less blocks before growth, core %.3f x %.3f um" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $own_area}] $core_width $core_height]

# The margin is a whole number of rows and sites, so the tracks stay in step with the rows.
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
source flow/$level/floorplan.tcl

# PINS
# Each group of ports keeps to its stretch of an edge, as the level's settings give it.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $scale}]
set die_height [expr {double([$die dy]) / $scale}]
foreach region $pin_regions {
  lassign $region patterns edge from to
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $tap_row_min

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 1_floorplan
