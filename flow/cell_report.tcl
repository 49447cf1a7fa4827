set level $env(LEVEL)
set build $env(BUILD_DIR)
set stage $env(REPORT_STAGE)
read_db $build/$stage.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SYNTHESIZED NETLIST
# The database spells an escaped Verilog name without its backslash and with
# its brackets escaped, so the names are turned into that form before lookup.
set synth_master [dict create]
set netlist [open $build/synth/$level.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} continue
  set library_master [$db findMaster $master]
  if {$library_master eq "NULL"} {
    error "cell_report: $master of $name in the synthesized netlist is in no library"
  }
  if {[$library_master isBlock]} continue
  if {[string index $name 0] eq "\\"} {
    set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
  }
  dict set synth_master $name $master
}
close $netlist
if {[dict size $synth_master] == 0} {
  error "cell_report: no cell read from $build/synth/$level.v"
}

# CLASSES
set classes {
  synthesized      {synthesized, unchanged}
  resized          {synthesized, resized or threshold swapped}
  scan_swapped     {synthesized, swapped to a scan flop}
  replaced         {synthesized, other function}
  repair_buffer    {timing repair buffers (rebuffer, split)}
  repair_inverter  {timing repair inverters (rebuffer, split)}
  rebuilt          {timing repair, rebuilt logic (remap)}
  hold             {hold buffers (hold)}
  design_rule      {design-rule buffers (load_slew, max_length, max_cap, wire)}
  port             {port buffers (input, output)}
  clock_tree       {clock tree buffers (clkbuf)}
  sram_clock       {SRAM clock buffers (sram_clock)}
  clock_gate       {clock gates added}
  tie              {tie cells}
  spare            {spare cells (spare_ groups)}
}
set counted {taps fill macros}
foreach key [concat [dict keys $classes] $counted] {
  dict set count $key 0
}

# A cell's function, without drive strength and threshold. The clock inverters
# and buffers share the function of the plain ones.
proc family {master} {
  regsub {x[0-9p]+[A-Za-z]*_ASAP7_75t_[A-Z]+$} $master "" master
  return [string map {CKINVDC INV CKBUF BUF} $master]
}

proc is_buffer {master} {
  regexp {^(BUF|HB|DLY|CKBUF)} [$master getName]
}

proc is_register {name} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name
}

# Order matters: a synthesized name wins over the prefixes, and ties are known
# by their master, since the router names them after the instance they feed.
# Spares go by their prefix ahead of that, because each group has its own ties.
proc classify {inst} {
  global synth_master
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} { return macros }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} { return taps }
  if {[string match FILLER* $master_name]} { return fill }
  if {[string match spare_* $name]} { return spare }
  if {[dict exists $synth_master $name]} {
    set original [dict get $synth_master $name]
    if {$original eq $master_name} { return synthesized }
    if {[family $original] eq [family $master_name]} { return resized }
    if {[string match DFF* $original] && [string match SDF* $master_name]} { return scan_swapped }
    return replaced
  }
  if {[regexp {^TIE(HI|LO)} $master_name]} { return tie }
  if {[string match ICG* $master_name]} { return clock_gate }
  if {[regexp {^clkbuf_} $name]} { return clock_tree }
  if {[regexp {^sram_clock_[0-9]+$} $name]} { return sram_clock }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[regexp {^(rebuffer|split)[0-9]+$} $name]} {
    if {[is_buffer $master]} { return repair_buffer }
    if {[regexp {^(INV|CKINV)} $master_name]} { return repair_inverter }
    return ""
  }
  if {[regexp {^remap[0-9]+$} $name]} { return rebuilt }
  if {[regexp {^(load_slew|max_length|max_cap|wire)[0-9]+$} $name]} { return design_rule }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
  return ""
}

# CENSUS
set unclassified {}
set hold_buffers {}
set present [dict create]
foreach inst [$block getInsts] {
  set key [classify $inst]
  if {$key eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr count $key
  if {$key eq "hold"} { lappend hold_buffers $inst }
  if {[dict exists $synth_master [$inst getName]]} { dict set present [$inst getName] 1 }
}
if {[llength $unclassified]} {
  error "cell_report: [llength $unclassified] instances fall in no class, such as [join [lrange $unclassified 0 9] {, }]"
}
set removed [expr {[dict size $synth_master] - [dict size $present]}]

# HOLD BUFFER ENDPOINTS
# Each hold buffer is followed forward through buffers to the pins that its
# chain ends on, and takes the most specific class among them.
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  regsub {\[.*} [[$iterm getMTerm] getName] "" pin
  if {[$master isBlock]} { return [list 0 "$master_name $pin"] }
  if {[string match ICG* $master_name]} { return [list 2 "clock gate $pin"] }
  if {[is_register $master_name]} { return [list 3 "register $pin"] }
  return [list 4 logic]
}

set endpoint_count [dict create]
foreach buffer $hold_buffers {
  set found {}
  set queue [list $buffer]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    if {[dict exists $visited $driver]} continue
    dict set visited $driver 1
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { lappend found [list 1 "output port"] }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set sink_inst [$sink getInst]
        if {[is_buffer [$sink_inst getMaster]]} {
          lappend queue $sink_inst
        } else {
          lappend found [sink_class $sink]
        }
      }
    }
  }
  if {![llength $found]} {
    error "cell_report: hold buffer [$buffer getName] drives no endpoint"
  }
  dict incr endpoint_count [lindex [lsort -index 0 -integer $found] 0 1]
}

# REPORT
set placed 0
foreach key [dict keys $classes] {
  incr placed [dict get $count $key]
}
set remaining [expr {[dict get $count synthesized] + [dict get $count resized] + [dict get $count scan_swapped] + [dict get $count replaced]}]
if {$remaining != [dict size $present]} {
  error "cell_report: $remaining synthesized cells counted, [dict size $present] found by name"
}

set report_file $build/reports/cells.txt
file mkdir [file dirname $report_file]
set out [open $report_file.new w]
puts $out [format "%-58s %s" level $level]
puts $out [format "%-58s %s" database $stage]
puts $out [format "%-58s %8d" "synthesized cells (netlist, macros aside)" [dict size $synth_master]]
puts $out [format "%-58s %8d" "synthesized cells removed in layout" $removed]
puts $out ""
puts $out [format "%-58s %8s" class cells]
dict for {key label} $classes {
  puts $out [format "%-58s %8d" $label [dict get $count $key]]
}
puts $out [format "%-58s %8d" "placed cells (taps and fill apart)" $placed]
puts $out [format "%-58s %8d" "cells added in layout" [expr {$placed - $remaining}]]
puts $out [format "%-58s %8d" taps [dict get $count taps]]
puts $out [format "%-58s %8d" fill [dict get $count fill]]
puts $out [format "%-58s %8d" "macros and partitions" [dict get $count macros]]
puts $out ""
puts $out [format "%-58s %8s" "hold buffers by endpoint" cells]
foreach key [lsort [dict keys $endpoint_count]] {
  puts $out [format "%-58s %8d" $key [dict get $endpoint_count $key]]
}
close $out
file rename -force $report_file.new $report_file
puts "cell_report: $placed placed cells, [dict get $count hold] hold buffers, written to $report_file"
