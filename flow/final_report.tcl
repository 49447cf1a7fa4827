source flow/common.tcl
set stage $env(REPORT_STAGE)
set mode $env(REPORT_MODE)
set reports $build/reports
file mkdir $reports

# DESIGN
# Each mode is read in a session of its own, as sign-off does, with the scan
# enable held by case analysis. Port delays follow the built tree.
read_db $build/$stage.odb
define_corners {*}$report_corners
foreach corner $report_corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]
set_wire_values
extract_wires

# TIMING
set summary [open $reports/$stage.$mode.txt w]
foreach corner $report_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $reports/$stage.$mode.$corner.setup.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.$mode.$corner.hold.txt
  puts $summary [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew > $reports/$stage.$mode.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.$mode.limits.txt

puts $summary [format "%s utilization_pct %.1f" $mode [core_utilization]]
close $summary
