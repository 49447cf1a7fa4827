source flow/common.tcl
source flow/plb_top/port_registers.tcl
set stage $env(REPORT_STAGE)
set corner $env(REPORT_CORNER)
set out $build/reports/port_clocks
file mkdir $out

# DESIGN
# One corner a session, with the functional constraints as sign-off reads them
# and the port delays counted from the built tree. Stages before detailed
# routing are timed on the placement, later ones on extracted wires.
read_db $build/$stage.odb
define_corners $corner
foreach lib [corner_libraries $corner] {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
if {![regexp {^([0-9]+)_} $stage -> stage_number]} {
  error "port_clocks_report: stage $stage has no number"
}
if {$stage_number >= 9} {
  extract_wires
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# PORT-FED REGISTERS
# Each interface's input ports and the clock whose mean arrival they count from.
set interfaces {
  clk {ld_tdata* ld_tkeep* ld_tuser* ld_tlast ld_tvalid crd_return}
  pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
  return top
}

# Gates and buffer levels between a clock pin and its clock port
proc clock_path {iterm} {
  set gates {}
  set levels 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      lappend gates [$inst getName]
    } else {
      incr levels
    }
    set net [[clock_input $inst] getNet]
  }
  return [list $gates $levels]
}

set port_fed [dict create]
set means [dict create]
set rows {}
set table [open $out/${stage}_$corner.registers.tsv w]
puts $table [join {register clock unit ports arrival_ps offset_ps leaf_net buffer_levels gates} \t]
dict for {clock patterns} $interfaces {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    error "port_clocks_report: $clock has no propagated arrival"
  }
  dict set means $clock $mean
  set ports_of [dict create]
  foreach pattern $patterns {
    foreach pin [port_registers [get_ports $pattern]] {
      dict lappend ports_of $pin [string trimright $pattern *]
    }
  }
  if {![dict size $ports_of]} {
    error "port_clocks_report: no register behind the $clock ports"
  }
  dict for {pin ports} $ports_of {
    set name [[$pin getInst] getName]
    set arrival [rise_arrival $pin $clock $corner]
    set unit [unit_of $name]
    lassign [clock_path $pin] gates levels
    dict set port_fed $pin $unit
    lappend rows [list $clock $unit [expr {$arrival - $mean}]]
    puts $table [join [list $name $clock $unit [join $ports ,] [format %.1f $arrival] [format %+.1f [expr {$arrival - $mean}]] \
      [[$pin getNet] getName] $levels [join $gates ,]] \t]
  }
}
close $table

set summary [open $out/${stage}_$corner.txt w]
puts $summary "$stage at $corner, [expr {$stage_number >= 9 ? {extracted wires} : {placement wires}}]"
puts $summary ""
puts $summary "Port-fed registers: clock arrival against the mean arrival at the clock's registers"
dict for {clock mean} $means {
  puts $summary [format "  mean arrival %s %.1f ps" $clock $mean]
}
puts $summary [format "  %-6s %-16s %6s %9s %9s %9s %6s" clock unit count min_ps mean_ps max_ps late]
foreach key [lsort -unique [lmap row $rows { lrange $row 0 1 }]] {
  set offsets [lmap row $rows { expr {[lrange $row 0 1] eq $key ? [lindex $row 2] : [continue]} }]
  set late [llength [lmap offset $offsets { expr {$offset > 0 ? $offset : [continue]} }]]
  puts $summary [format "  %-6s %-16s %6d %+9.1f %+9.1f %+9.1f %6d" {*}$key [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
    [tcl::mathfunc::max {*}$offsets] $late]
}

# HOLD BUFFERS
# Every cell that hold repair added (its hold name) and every delay cell, by
# the endpoints that it reaches: the first class in this order among them.
set classes {port_loader port_sorter port_other sram scan lane gate output other}
set port_pins [dict create]
foreach pin [get_fanout -from [get_ports [concat {*}[dict values $interfaces]]] -flat] {
  dict set port_pins [get_full_name $pin] 1
}

proc endpoint_class {pin} {
  global block port_fed
  if {[get_property $pin is_port]} { return output }
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> name pin_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "port_clocks_report: no instance $name" }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[string match plb_lane* [$master getName]] ? "lane" : "sram"}]
  }
  if {$pin_name in {SI SE}} { return scan }
  if {[string match ICG* [$master getName]]} { return gate }
  set clock_pin [register_clock_pin $inst]
  if {$clock_pin ne "NULL" && [dict exists $port_fed $clock_pin]} {
    switch [dict get $port_fed $clock_pin] {
      u_loader { return port_loader }
      u_sorter { return port_sorter }
      default { return port_other }
    }
  }
  return other
}

set counts [dict create]
set on_port_path [dict create]
set mixed 0
set hold_table [open $out/${stage}_$corner.hold.tsv w]
puts $hold_table [join {name master class classes on_port_path} \t]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^hold[0-9]+$} [$inst getName]] && ![string match HB*xp67* $master]} continue
  set found {}
  foreach end [get_fanout -from [sta_pin_of [clock_output $inst]] -endpoints_only -flat] {
    lappend found [endpoint_class $end]
  }
  set found [lsort -unique $found]
  if {![llength $found]} {
    set class other
  } else {
    set class [lindex $classes [tcl::mathfunc::min {*}[lmap kind $found { lsearch $classes $kind }]]]
  }
  if {[llength $found] > 1} { incr mixed }
  set input [sta_pin_of [$inst findITerm A]]
  set on_path [dict exists $port_pins [get_full_name $input]]
  dict incr counts $class
  if {$on_path} { dict incr on_port_path $class }
  puts $hold_table [join [list [$inst getName] $master $class [join $found ,] $on_path] \t]
}
close $hold_table

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts $summary ""
puts $summary "Hold buffers by endpoint class: $total, of which $mixed reach more than one class"
puts $summary [format "  %-12s %7s %13s" class buffers on_port_path]
foreach class $classes {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set on_path [expr {[dict exists $on_port_path $class] ? [dict get $on_port_path $class] : 0}]
  puts $summary [format "  %-12s %7d %13d" $class $count $on_path]
}

# PORT PATHS
# Worst setup and hold slack from each interface's inputs, by endpoint class.
puts $summary ""
puts $summary "Paths from the input ports at $corner: worst slack and failing endpoints by class"
puts $summary [format "  %-6s %-12s %-6s %9s %9s %8s %6s" clock class check endpoints wns_ps tns_ps failing]
dict for {clock patterns} $interfaces {
  foreach check {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -from [get_ports $patterns] -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set slack [get_property $path slack]
      set class [endpoint_class $end]
      dict lappend worst $class $slack
    }
    foreach class $classes {
      if {![dict exists $worst $class]} continue
      set slacks [dict get $worst $class]
      set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
      puts $summary [format "  %-6s %-12s %-6s %9d %+9.1f %8.1f %6d" $clock $class [expr {$check eq "max" ? "setup" : "hold"}] \
        [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0 {*}$failing] [llength $failing]]
    }
  }
}
close $summary
puts [string trimright [read [set handle [open $out/${stage}_$corner.txt]]]]
close $handle
