source flow/common.tcl
set ::clock_tree_built 1
read_db $build/m2_route.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_sdc constraints/plb_top.sdc
set_propagated_clock [all_clocks]
set_wire_values
extract_wires
set block [ord::get_db_block]

# PATHS THROUGH MOVED NETS
# Every net whose wires differ from the routed ECO database: the worst setup
# slack at SS and hold slack at FF of the paths through it. A clock net gives
# the worst slack at its registers instead.
set handle [open $env(MOVED_NETS)]
set names [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
proc worst_slack_of {option objects delay corner} {
  if {![llength $objects]} { return "" }
  set ends [find_timing_paths $option $objects -path_delay $delay -corner $corner]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

proc lower {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  return [expr {min($a, $b)}]
}

set out [open $build/reports/m2_route.moved.txt w]
puts $out [format "%-48s %-6s %10s %10s" net kind setup_SS hold_FF]
set worst_setup 1e9
set worst_hold 1e9
set clocks 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "moved: no net $name" }
  if {[$net getSigType] in {POWER GROUND}} continue
  set kind signal
  if {[$net getSigType] eq "CLOCK"} {
    set kind clock
    incr clocks
    set clock_pins [get_fanout -from [get_nets $name] -endpoints_only]
    set data_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $clock_pins] -filter "direction==input"]
    set setup [lower [worst_slack_of -from $clock_pins max SS] [worst_slack_of -to $data_pins max SS]]
    set hold [lower [worst_slack_of -from $clock_pins min FF] [worst_slack_of -to $data_pins min FF]]
  } else {
    set setup [worst_slack_of -through [get_nets $name] max SS]
    set hold [worst_slack_of -through [get_nets $name] min FF]
  }
  set worst_setup [lower $setup $worst_setup]
  set worst_hold [lower $hold $worst_hold]
  puts $out [format "%-48s %-6s %10s %10s" $name $kind $setup $hold]
}
close $out
puts [format "moved: %d nets, %d of them clock nets, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
  [llength $names] $clocks $worst_setup $worst_hold]
