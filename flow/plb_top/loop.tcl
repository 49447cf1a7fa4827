# LIST LOOP
# Core-clock paths from the ring-slot count S, into S, and into the next bounds
# read: the advance rule and both ends of the loop, which the ECO deepens.
# Writes the three paths to REPORT and returns their slacks in ps.
proc list_loop_slacks {report} {
  set block [ord::get_db_block]
  set ring_slots [get_cells u_dispatcher.ring_slots*]
  set bounds_inputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    foreach pin {addr_in* ce_in} {
      lappend bounds_inputs {*}[get_pins [$inst getName]/$pin]
    }
  }
  set slot_inputs [get_pins u_dispatcher.ring_slots*/D]
  set slacks [dict create \
    from_ring_slots [path_slack -path_group clk -from $ring_slots] \
    into_ring_slots [path_slack -path_group clk -to $slot_inputs] \
    to_bounds_read [path_slack -path_group clk -to $bounds_inputs]]
  report_checks -path_delay max -path_group clk -from $ring_slots -fields {cap fanout} -digits 1 > $report
  report_checks -path_delay max -path_group clk -to $bounds_inputs -fields {cap fanout} -digits 1 >> $report
  report_checks -path_delay max -path_group clk -to $slot_inputs -fields {cap fanout} -digits 1 >> $report
  return $slacks
}

proc path_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "report: no path for $args"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
