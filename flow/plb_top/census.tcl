# Census of the cells that layout added to a routed top, one corner a session
# (CENSUS_CORNER). CENSUS_KIND=buffers: timing-repair, design-rule and port buffer, its
# buffer tree (the buffers between one driver and its loads), the tree's span,
# fanout and units, the worst path through the buffer and its slack. CENSUS_KIND=hold:
# each hold buffer, the worst hold path through it, the
# clock-gate branches of its launch and capture registers and the skew between
# them. Both read the stage's extracted wires and write tab-separated files
# under reports/census/.
source flow/common.tcl
set stage $env(REPORT_STAGE)
set corner $env(CENSUS_CORNER)
set kind $env(CENSUS_KIND)
set out_dir $build/reports/census
file mkdir $out_dir

read_db $build/$stage.odb
read_libraries $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
extract_wires

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# REGIONS
# The lane block is the box round the four lane instances; the channels are the
# gaps between their rows and columns inside it.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} { lappend lanes [$inst getBBox] }
}
if {[llength $lanes] != 4} { error "census: [llength $lanes] lane instances found, 4 expected" }
set xs {}; set ys {}
foreach box $lanes {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
lassign [list [lindex $xs 0] [lindex $xs 1] [lindex $xs 2] [lindex $xs end]] lx0 lx1 lx2 lx3
lassign [list [lindex $ys 0] [lindex $ys 1] [lindex $ys 2] [lindex $ys end]] ly0 ly1 ly2 ly3
# The inner edges: the second-lowest and second-highest of each axis' eight values
set cx0 [lindex $xs 3]; set cx1 [lindex $xs 4]
set cy0 [lindex $ys 3]; set cy1 [lindex $ys 4]
puts [format "census: lane block %.1f..%.1f x %.1f..%.1f um, channels x %.1f..%.1f, y %.1f..%.1f" \
  [expr {$lx0/$unit}] [expr {$lx3/$unit}] [expr {$ly0/$unit}] [expr {$ly3/$unit}] \
  [expr {$cx0/$unit}] [expr {$cx1/$unit}] [expr {$cy0/$unit}] [expr {$cy1/$unit}]]

proc region {x y} {
  global lx0 lx3 ly0 ly3 cx0 cx1 cy0 cy1
  if {$x < $lx0} { return west }
  if {$x > $lx3} { return east }
  if {$y < $ly0} { return south }
  if {$y > $ly3} { return north }
  if {$y >= $cy0 && $y <= $cy1} { return channel_h }
  if {$x >= $cx0 && $x <= $cx1} { return channel_v }
  return lane
}

# NAMES
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
  return ""
}
proc is_buffer_master {name} { regexp {^(BUF|HB|CKBUF)} $name }

proc added_class {name} {
  if {[regexp {^(rebuffer|split)[0-9]+$} $name]} { return repair }
  if {[regexp {^(load_slew|max_length|max_cap|wire)[0-9]+$} $name]} { return design_rule }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  return ""
}

# The unit of a pin's cell: its own name, else its output net's name, else the
# unit of the register or port that its output reaches first, through up to four
# levels of logic.
proc cell_unit {inst} {
  set u [unit_of [$inst getName]]
  if {$u ne ""} { return $u }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set u [unit_of [[$iterm getNet] getName]]
      if {$u ne ""} { return $u }
    }
  }
  return "-"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc out_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc in_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}
proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
proc num {value} {
  if {$value eq "" || [string is double -strict $value] == 0} { return "" }
  if {abs($value) > 1e20} { return "" }
  return [format %.1f $value]
}

# The driver behind a buffer, through buffers: {kind name unit x y}
proc root_driver {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[in_pin $inst] getNet]
    if {$net eq "NULL"} { return [list none - - 0 0] }
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      set box [$port getBBox]
      return [list port [$port getName] port [$box xMin] [$box yMin]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none - - 0 0] }
    set dinst [$driver getInst]
    if {![is_buffer_master [[$dinst getMaster] getName]]} {
      lassign [pin_xy $driver] x y
      return [list cell [$dinst getName] [cell_unit $dinst] $x $y]
    }
    set inst $dinst
  }
  return [list none - - 0 0]
}

# The loads ahead of a buffer, through buffers: a list of {kind name unit x y}
proc end_loads {buffer} {
  set found {}
  set queue [list $buffer]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    set net [[out_pin $inst] getNet]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend found [list port [$port getName] port [$box xMin] [$box yMin]]
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set sinst [$sink getInst]
      set m [[$sinst getMaster] getName]
      if {[is_buffer_master $m]} {
        lappend queue $sinst
      } else {
        lassign [pin_xy $sink] x y
        set kind [expr {[[$sinst getMaster] isBlock] ? "macro" : ([[$sinst getMaster] isSequential] ? "register" : "logic")}]
        lappend found [list $kind [$sinst getName]/[[$sink getMTerm] getName] [cell_unit $sinst] $x $y]
      }
    }
  }
  return $found
}

# Clock branch of a clock pin: the clock gate whose output tree reaches it, or
# the clock port when no gate stands between; and the leaf net.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list - -] }
  set leaf [$net getName]
  for {set depth 0} {$depth < 40} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] $leaf] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list - $leaf] }
    set dinst [$driver getInst]
    set m [[$dinst getMaster] getName]
    if {[string match ICG* $m]} { return [list [$dinst getName] $leaf] }
    set input [in_pin $dinst]
    if {[string match *CLK* [[$dinst getMaster] getName]]} { set input [$dinst findITerm CLK] }
    set net [$input getNet]
    if {$net eq "NULL"} { return [list - $leaf] }
  }
  return [list - $leaf]
}

proc clock_pin_of {pin_name} {
  # The clock pin of the register or macro that a path starts or ends at.
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin]} { return NULL }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { return NULL }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk rclk wclk}} {
      if {[$iterm isInputSignal]} { return $iterm }
    }
  }
  return NULL
}

proc clock_arrival {iterm kind} {
  if {$iterm eq "NULL"} { return "" }
  set pin [sta_pin $iterm]
  if {$kind eq "max"} {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

set count 0
if {$kind eq "buffers"} {
  # BUFFERS OF REPAIR, DESIGN RULES AND PORTS
  set file [open $out_dir/buffers_$corner.tsv w]
  puts $file [join {name class master x_um y_um region fanout net_hpwl_um driver driver_unit loads load_units ends_kind tree_hpwl_um tree_region_west tree_region_east slack_ps delay_ps startpoint endpoint path_slack_ps} \t]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set class [added_class $name]
    if {$class ni {repair design_rule port}} continue
    set master [[$inst getMaster] getName]
    if {![is_buffer_master $master]} continue
    lassign [pin_xy [out_pin $inst]] x y
    set net [[out_pin $inst] getNet]
    set fanout 0
    set bx0 $x; set bx1 $x; set by0 $y; set by1 $y
    if {$net ne "NULL"} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        incr fanout
        lassign [pin_xy $sink] sx sy
        set bx0 [expr {min($bx0,$sx)}]; set bx1 [expr {max($bx1,$sx)}]
        set by0 [expr {min($by0,$sy)}]; set by1 [expr {max($by1,$sy)}]
      }
      incr fanout [llength [$net getBTerms]]
    }
    set net_hpwl [expr {($bx1 - $bx0 + $by1 - $by0) / $unit}]
    lassign [root_driver $inst] dkind dname dunit dx dy
    set ends [end_loads $inst]
    set tx0 $dx; set tx1 $dx; set ty0 $dy; set ty1 $dy
    set units {}
    set kinds {}
    foreach end $ends {
      lassign $end ekind ename eunit ex ey
      set tx0 [expr {min($tx0,$ex)}]; set tx1 [expr {max($tx1,$ex)}]
      set ty0 [expr {min($ty0,$ey)}]; set ty1 [expr {max($ty1,$ey)}]
      dict incr units $eunit
      dict incr kinds $ekind
    }
    set tree_hpwl [expr {($tx1 - $tx0 + $ty1 - $ty0) / $unit}]
    set unit_text [join [lmap {u n} $units { string cat $u : $n }] ,]
    set kind_text [join [lmap {k n} $kinds { string cat $k : $n }] ,]
    set y_pin [sta_pin [out_pin $inst]]
    set a_pin [sta_pin [in_pin $inst]]
    set slack [get_property $y_pin slack_max]
    # A pin that no timed path passes has no arrival, and its delay stays empty.
    set delay ""
    set arrivals [lmap pin [list $y_pin $a_pin] {
      lmap edge {rise fall} { get_property $pin arrival_max_$edge }
    }]
    lassign $arrivals yr ar
    if {[string is double -strict [lindex $yr 0]] && [string is double -strict [lindex $ar 0]]
        && abs([lindex $yr 0]) < 1e20 && abs([lindex $ar 0]) < 1e20} {
      set delay [expr {max([lindex $yr 0] - [lindex $ar 0], [lindex $yr 1] - [lindex $ar 1])}]
    }
    set start -; set end -; set path_slack ""
    set paths [find_timing_paths -through $y_pin -path_delay max]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set path_slack [get_property $path slack]
    }
    puts $file [join [list $name $class $master [format %.2f [expr {$x/$unit}]] [format %.2f [expr {$y/$unit}]] \
      [region $x $y] $fanout [format %.1f $net_hpwl] $dname $dunit [llength $ends] $unit_text $kind_text \
      [format %.1f $tree_hpwl] [region $tx0 [expr {($ty0+$ty1)/2}]] [region $tx1 [expr {($ty0+$ty1)/2}]] \
      [num $slack] [num $delay] $start $end [num $path_slack]] \t]
    incr count
  }
  close $file
  puts "census: $count buffers of repair, design rules and ports written"
} else {
  # HOLD BUFFERS
  set file [open $out_dir/hold_$corner.tsv w]
  puts $file [join {name master x_um y_um region ends_kind startpoint endpoint slack_ps launch_branch capture_branch launch_leaf capture_leaf launch_clock_ps capture_clock_ps skew_ps} \t]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[added_class $name] ne "hold"} continue
    lassign [pin_xy [out_pin $inst]] x y
    set kinds {}
    foreach end [end_loads $inst] { dict incr kinds [lindex $end 0] }
    set kind_text [join [lmap {k n} $kinds { string cat $k : $n }] ,]
    set y_pin [sta_pin [out_pin $inst]]
    set start -; set end -; set slack ""
    set lb -; set cb -; set ll -; set cl -; set la ""; set ca ""; set skew ""
    set paths [find_timing_paths -through $y_pin -path_delay min]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set lpin [clock_pin_of $start]
      set cpin [clock_pin_of $end]
      if {$lpin ne "NULL"} {
        lassign [clock_branch $lpin] lb ll
        set la [clock_arrival $lpin min]
      } else {
        set lb port
      }
      if {$cpin ne "NULL"} {
        lassign [clock_branch $cpin] cb cl
        set ca [clock_arrival $cpin max]
      }
      if {$la ne "" && $ca ne ""} { set skew [expr {$ca - $la}] }
    }
    puts $file [join [list $name [[$inst getMaster] getName] [format %.2f [expr {$x/$unit}]] [format %.2f [expr {$y/$unit}]] \
      [region $x $y] $kind_text $start $end [num $slack] $lb $cb $ll $cl [num $la] [num $ca] [num $skew]] \t]
    incr count
  }
  close $file
  puts "census: $count hold buffers written"
}
