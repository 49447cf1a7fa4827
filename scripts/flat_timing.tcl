# Flat timing of the top with every lane copy read from its routed netlist and
# its own extracted wires, one corner and mode a session.
set platform $env(PLATFORM_DIR)
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set top_out $env(FLAT_TOP_OUT)
set lane_out $env(FLAT_LANE_OUT)
set report $env(FLAT_REPORT)
source [file join [file dirname [info script]] read_levels.tcl]
set lanes [read_levels $platform $corner $top_out $lane_out flat]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# TIMING
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {fanout cap slew} > $report.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.txt
foreach paths [list $report.setup.txt $report.hold.txt] {
  if {[file size $paths] == 0} {
    error "flat: $paths is empty"
  }
}
set summary [open $report.txt w]
puts $summary [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Worst checks that end inside each lane copy
foreach lane $lanes {
  set line [list $mode $corner $lane]
  foreach {label delay} {setup_wns_ps max hold_wns_ps min} {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_cells $lane/*]] 0]
    if {$path eq ""} {
      error "flat: no $delay path ends in $lane"
    }
    lappend line $label [format %.1f [get_property $path slack]]
  }
  puts $summary [join $line]
}
close $summary
