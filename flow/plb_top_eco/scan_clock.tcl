source flow/common.tcl
source flow/scan.tcl
source flow/plb_top_eco/eco.tcl
source flow/plb_top_eco/config.tcl
load_stage $build/e3_place.odb
set block [ord::get_db_block]

# Nets of the tree below a clock net, through the tree's buffers
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc distance {inst term} {
  lassign [$inst getLocation] x y
  lassign [[$term getInst] getLocation] other_x other_y
  expr {abs($other_x - $x) + abs($other_y - $y)}
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# CHAINS
# The base chains are read as the scan flow wrote them, a flop a line in shift order.
set chain_lines {}
set handle [open $env(ECO_BASE_CHAINS)]
while {[gets $handle line] >= 0} {
  lappend chain_lines $line
}
close $handle

set new_flops {}
foreach inst [eco_instances] {
  if {[odb::dbStringProperty_find $inst eco_clock] ne "NULL"} {
    lappend new_flops $inst
  }
}

proc chain_name {line} {
  string range $line [expr {[string first " " $line] + 1}] end
}

proc chain_index {line} {
  string range $line 0 [expr {[string first " " $line] - 1}]
}

foreach flop $new_flops {
  set setting [flop_setting $flop]

  # CLOCK LEAF
  # The flop joins a leaf net of its own clock gate, or of its clock port's
  # ungated tree: the leaf of the register that the settings name, else the
  # leaf whose nearest register lies closest. No clock cell is added.
  set leaves {}
  set sources [[odb::dbStringProperty_find $flop eco_clock] getValue]
  foreach source $sources {
    lassign [split $source :] kind name
    if {$kind eq "gate"} {
      set gate [$block findInst $name]
      if {$gate eq "NULL"} {
        error "scan_clock: clock gate $name of [$flop getName] is not in the design"
      }
      set root [[$gate findITerm GCLK] getNet]
    } else {
      set root [[$block findBTerm $name] getNet]
    }
    lappend leaves {*}[tree_nets $root]
  }
  set sinks {}
  if {[llength $setting]} {
    foreach inst [register_insts [lindex $setting 1]] {
      set sink [$inst findITerm CLK]
      if {[lsearch -exact $leaves [$sink getNet]] < 0} {
        error "scan_clock: [$inst getName] is not clocked by $sources, which may clock [$flop getName]"
      }
      lappend sinks $sink
    }
    if {![llength $sinks]} {
      error "scan_clock: no register [lindex $setting 1] for the clock leaf of [$flop getName]"
    }
  } else {
    foreach net $leaves {
      foreach sink [$net getITerms] {
        if {[$sink getInst] ne $flop && [is_flop [$sink getInst]] && [[$sink getMTerm] getName] eq "CLK"} {
          lappend sinks $sink
        }
      }
    }
  }
  set best ""
  set best_distance 1e30
  foreach sink $sinks {
    set d [distance $flop $sink]
    if {$d < $best_distance} {
      set best_distance $d
      set best [$sink getNet]
    }
  }
  if {$best eq ""} {
    error "scan_clock: no leaf net with registers below $sources"
  }
  [$flop findITerm CLK] connect $best
  mark_touched $best

  # CHAIN
  # The flop goes in ahead of a flop of the same clock port, and takes over
  # that flop's scan input and enable: ahead of the successor of the flop that
  # the settings name, else ahead of the nearest flop.
  set port [clock_root [$flop findITerm CLK]]
  set next ""
  set next_distance 0
  if {[llength $setting]} {
    set after [register_insts [lindex $setting 2]]
    if {[llength $after] != 1} {
      error "scan_clock: [llength $after] flops match [lindex $setting 2]"
    }
    set after_name [[lindex $after 0] getName]
    set position [lsearch -exact [lmap line $chain_lines { chain_name $line }] $after_name]
    if {$position < 0} {
      error "scan_clock: $after_name is in no chain"
    }
    set line [lindex $chain_lines [expr {$position + 1}]]
    if {$line eq "" || [chain_index $line] ne [chain_index [lindex $chain_lines $position]]} {
      error "scan_clock: $after_name ends its chain"
    }
    set next [$block findInst [chain_name $line]]
    set next_distance [distance $flop [$next findITerm CLK]]
  } else {
    set next_distance 1e30
    foreach inst [$block getInsts] {
      if {$inst eq $flop || ![is_flop $inst] || [odb::dbBoolProperty_find $inst eco_new] ne "NULL"} continue
      set d [distance $flop [$inst findITerm CLK]]
      if {$d >= $next_distance} continue
      if {[clock_root [$inst findITerm CLK]] ne $port} continue
      set next $inst
      set next_distance $d
    }
  }
  if {$next eq "" || [clock_root [$next findITerm CLK]] ne $port} {
    error "scan_clock: no chain flop on clock $port for [$flop getName]"
  }
  set scan_in [[$next findITerm SI] getNet]
  set enable [[$next findITerm SE] getNet]
  set output [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect $enable
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  foreach net [list $scan_in $enable $output] {
    mark_touched $net
  }

  set position [lsearch -exact [lmap line $chain_lines { chain_name $line }] [$next getName]]
  if {$position < 0} {
    error "scan_clock: [$next getName] is in no chain"
  }
  set chain [chain_index [lindex $chain_lines $position]]
  set chain_lines [linsert $chain_lines $position "$chain [$flop getName]"]
  set scale [$block getDbUnitsPerMicron]
  puts [format "scan_clock: %s on %s (%.1f um from [expr {[llength $setting] ? {its named register} : {its nearest register}}]), chain %s ahead of %s (%.1f um)" \
    [$flop getName] [$best getName] [expr {$best_distance / double($scale)}] $chain [$next getName] \
    [expr {$next_distance / double($scale)}]]
}

# CHAIN LENGTHS
set handle [open $build/scan_chains.txt w]
puts $handle [join $chain_lines \n]
close $handle
set lengths [dict create]
foreach line $chain_lines {
  dict incr lengths [chain_index $line]
}
dict for {chain length} $lengths {
  puts "scan_clock: chain $chain holds $length flops"
}

save_stage e4_scan_clock
