source flow/common.tcl
source flow/plb_top/loop.tcl
set stage $env(REPORT_STAGE)
set reports $build/reports
file mkdir $reports

# DESIGN
# Functional mode at the slow corner on the extracted wires, as sign-off times it.
read_db $build/$stage.odb
read_libraries SS
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs func]
set_propagated_clock [all_clocks]
set_wire_values
extract_wires

# LIST LOOP
set loop [list_loop_slacks $reports/$stage.loop.txt]
set loop_slack [tcl::mathfunc::min {*}[dict values $loop]]
set loop_allowance 60.0
set summary [open $reports/$stage.loop_summary.txt w]
puts $summary [format "stage %s" $stage]
dict for {name slack} $loop {
  puts $summary [format "loop_%s_ps %.1f" $name $slack]
}
puts $summary [format "loop_slack_ps %.1f" $loop_slack]
puts $summary [format "loop_allowance_ps %.1f" $loop_allowance]
puts $summary [format "loop_allowance_met %s" [expr {$loop_slack >= $loop_allowance ? "yes" : "no"}]]
close $summary
