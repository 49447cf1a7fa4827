source flow/common.tcl
source flow/constraint_gate.tcl
set stage $env(REPORT_STAGE)
load_stage $build/$stage.odb
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# TIMING
# Slow corner, with the SDC's derates and uncertainty, and the scan enable free.
check_constraints $reports/$stage.check_setup.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# CELLS
set block [ord::get_db_block]
set cells 0
set flops 0
set scan_flops 0
set gates 0
set slvt 0
set taps 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  # Spares count among the cells, not among the flops.
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDF* $name]} { incr scan_flops }
  if {[string match ICG* $name]} { incr gates }
  if {[$master isSequential] && ![string match ICG* $name]} { incr flops }
}

# ROUTES
# A global route of the placement, not kept, prints the congestion table into the log.
global_route -allow_congestion -verbose -congestion_report_file $reports/$stage.congestion.rpt

set summary [open $reports/$stage.summary.txt w]
puts $summary [format "stage %s" $stage]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "utilization_pct %.1f" [core_utilization]]
puts $summary [format "cells %d" $cells]
puts $summary [format "spare_cells %d" $spares]
puts $summary [format "flops %d" $flops]
puts $summary [format "scan_flops %d" $scan_flops]
puts $summary [format "clock_gates %d" $gates]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "taps %d" $taps]
close $summary
