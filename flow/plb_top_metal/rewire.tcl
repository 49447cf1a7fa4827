source flow/common.tcl
load_stage $env(METAL_START)
set block [ord::get_db_block]

# The resolved patch names every pin by instance and pin, and every net by its
# name in the routed ECO database. A spare's output takes a new net named
# after the spare and its pin.
proc metal_net {name {inst ""}} {
  set block [ord::get_db_block]
  if {[regexp {^@leaf:(\S+)$} $name -> clock]} {
    return [nearest_leaf $clock $inst]
  }
  if {[regexp {^(spare_\S+)\.(\S+)$} $name -> inst pin]} {
    set net [$block findNet ${inst}_$pin]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${inst}_$pin]
      set term [metal_pin $inst $pin]
      [$term getInst] setDoNotTouch 0
      $term connect $net
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "rewire: no net $name" }
  return $net
}

# The clock port behind a net, through the tree's buffers alone. A net behind
# a clock gate has none, since the new register's clock must not be gated.
proc clock_port {net} {
  while {1} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# A new register takes its clock from the leaf net of its clock whose nearest
# register lies closest to it. A leaf net drives register clock pins.
proc nearest_leaf {clock inst_name} {
  set block [ord::get_db_block]
  set x [[[$block findInst $inst_name] getBBox] xMin]
  set y [[[$block findInst $inst_name] getBBox] yMin]
  set best "NULL"
  set best_distance 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if {[$term isInputSignal] && [[$sink getMaster] isSequential] && [[$term getMTerm] getName] eq "CLK"
          && ![string match ICG* [[$sink getMaster] getName]] && ![string match spare_* [$sink getName]]} {
        lappend sinks $sink
      }
    }
    if {![llength $sinks] || [clock_port $net] ne $clock} continue
    foreach sink $sinks {
      set box [$sink getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq "NULL"} { error "rewire: no leaf net of $clock" }
  puts [format "rewire: %s takes its clock from %s, whose nearest register is %.1f um away" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  return $best
}

proc metal_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "rewire: no instance $inst_name" }
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL"} { error "rewire: $inst_name has no pin $pin_name" }
  return $term
}

proc mark_touched {net} {
  if {[odb::dbBoolProperty_find $net metal_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net metal_touched 1
  }
}

# REWIRING
# A spare's input leaves its group's tie net. An existing pin leaves its old
# net, which must be the one that the patch names, for its new driver.
set handle [open $env(METAL_PATCH)]
set inputs 0
set moved 0
set spares {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    input {
      lassign $words - inst pin net_name
      set term [metal_pin $inst $pin]
      set old [$term getNet]
      if {$old eq "NULL" || ![string match spare_*_low [$old getName]]} {
        error "rewire: $inst/$pin is not on its tie net"
      }
      # Spares and their tie nets are dont_touch, which the database enforces
      # on every connection. A used spare is freed here and held again below.
      [$term getInst] setDoNotTouch 0
      $old setDoNotTouch 0
      $term disconnect
      set net [metal_net $net_name $inst]
      $term connect $net
      mark_touched $old
      mark_touched $net
      lappend spares $inst
      incr inputs
    }
    move {
      lassign $words - inst pin old_name new_name
      set term [metal_pin $inst $pin]
      set old [$term getNet]
      if {$old eq "NULL" || [$old getName] ne $old_name} {
        error "rewire: $inst/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not $old_name"
      }
      $term disconnect
      set net [metal_net $new_name]
      $term connect $net
      mark_touched $old
      mark_touched $net
      incr moved
    }
    default {
      error "rewire: line not understood: $line"
    }
  }
}
close $handle

# Every output of a used spare drives something, and no cell came or went.
foreach inst [lsort -unique $spares] {
  [$block findInst $inst] setDoNotTouch 1
  foreach term [[$block findInst $inst] getITerms] {
    if {[$term isOutputSignal] && ([$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] < 2)} {
      error "rewire: $inst/[[$term getMTerm] getName] drives nothing"
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net metal_touched] ne "NULL"} { incr touched }
}
puts "rewire: [llength [lsort -unique $spares]] spares used, $inputs spare inputs and $moved existing pins rewired, $touched nets touched"

# SCAN CHAINS
# A used spare flop joins the chain of the flop that drives its scan input,
# through scan buffers if any, right after that flop.
proc scan_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [$inst getName] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}
set handle [open $env(METAL_CHAINS_IN)]
set chain_lines [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set flops [lmap line $chain_lines { string range $line [expr {[string first " " $line] + 1}] end }]
foreach inst [lsort -unique $spares] {
  set flop [$block findInst $inst]
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  set previous [scan_driver [[$flop findITerm SI] getNet]]
  set index [lsearch -exact $flops $previous]
  if {$previous eq "" || $index < 0} { error "rewire: the scan input of $inst comes from no flop of a chain" }
  set line [lindex $chain_lines $index]
  set chain [string range $line 0 [expr {[string first " " $line] - 1}]]
  set chain_lines [linsert $chain_lines [expr {$index + 1}] "$chain $inst"]
  set flops [linsert $flops [expr {$index + 1}] $inst]
  puts "rewire: $inst joins chain $chain after $previous"
}
set handle [open $build/scan_chains.txt w]
puts $handle [join $chain_lines \n]
close $handle

save_stage m1_rewire
