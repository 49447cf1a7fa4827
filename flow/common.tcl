set level $env(LEVEL)
set build $env(BUILD_DIR)
set platform $env(PLATFORM_DIR)
source flow/$level/config.tcl
# A speed grade reads the level's settings and then its own changes to them.
if {[info exists env(GRADE)] && $env(GRADE) ne ""} {
  source flow/$level/grade_$env(GRADE).tcl
}
set_thread_count $threads

# LIBRARIES
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { string cat $platform/lef/asap7sc7p5t_28_ $tag _1x_220121a.lef }]
# A level may read some macros from copies that its build makes of the kit's LEFs.
if {![info exists macro_lef_copies]} {
  set macro_lef_copies {}
}
set macro_lefs [lmap macro $macros {
  expr {$macro in $macro_lef_copies ? "$build/macros/$macro.lef" : "$platform/lef/$macro.lef"}
}]

# Hardened blocks of a level above come from their own builds.
if {![info exists blocks]} {
  set blocks {}
}
set block_lefs [lmap block $blocks { file join [file dirname $build] $block views $block.lef }]

proc corner_libraries {corner} {
  global platform vt_names macros blocks build
  set libs {}
  foreach vt $vt_names {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The fakeram views are the same at every corner.
  foreach macro $macros {
    lappend libs $platform/lib/NLDM/$macro.lib
  }
  foreach block $blocks {
    lappend libs [file join [file dirname $build] $block views ${block}_$corner.lib]
  }
  return $libs
}

proc read_libraries {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global sdc
  # The layout times the functional clocks with the scan enable left free.
  set ::scan_free 1
  read_sdc $sdc
  # A level may set a larger setup uncertainty at some capture pins, so that
  # placement and repair keep a margin there that sign-off does not ask for.
  if {[info exists ::capture_margins]} {
    foreach {pins uncertainty} $::capture_margins {
      set_clock_uncertainty -setup $uncertainty [get_pins $pins]
    }
  }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  # The platform takes 51 ohm/um for clock wires; the tree runs on M5, which has 19.
  set_wire_rc -clock -layer M5
}

# A stage starts from the database that the one before it saved.
proc load_stage {db {corner SS}} {
  global min_layer max_layer clock_min_layer
  read_db $db
  read_libraries $corner
  read_constraints
  set_wire_values
  set_dont_use $::dont_use
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_repair_options
}

# A level or grade may give repair options of the layout tool's own, in a hook
# that stands with the tool's files (repair_options_hook).
proc set_repair_options {} {
  if {[info exists ::repair_options_hook]} {
    source $::repair_options_hook
  }
}

# Every stage that adds cells joins their supply pins to the grid, and a stage
# whose cells have an open supply pin stops.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

proc save_stage {name} {
  global build
  if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
    global_connect
    check_supplies
  }
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Cells, taps and macros over the core, in percent. Hardened blocks are no part
# of the level's own area, so they leave both sides of the ratio.
proc core_utilization {} {
  global blocks
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set scale [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    if {[$master getName] in $blocks} {
      set core_area [expr {$core_area - $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  return [expr {100.0 * $used / $core_area}]
}

# Parasitics of the routed wires. A level may take them from OpenROAD's own
# extraction, which sign-off runs: the layout tool's extraction read the
# capacitance of some clock nets up to a tenth lower, which put the top's worst
# hold path 7 ps better at FF than sign-off saw it.
proc extract_wires {} {
  global build platform tech_lef cell_lefs macro_lefs block_lefs
  if {![info exists ::rcx_extraction] || !$::rcx_extraction} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    return
  }
  set def $build/extract.def
  set spef $build/extract.spef
  write_def $def
  set ::env(EXTRACT_LEFS) [concat $tech_lef $cell_lefs $macro_lefs $block_lefs]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(PLATFORM_DIR) $platform
  exec openroad -no_splash -exit flow/extract_rcx.tcl > $build/logs/extract.log 2>@1
  read_spef $spef
  file delete $def $spef
}
