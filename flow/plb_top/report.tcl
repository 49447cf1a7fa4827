source flow/common.tcl
set stage $env(REPORT_STAGE)
load_stage $build/$stage.odb
# Every figure here is read as sign-off reads it, without the layout's capture margins.
foreach {pins uncertainty} $capture_margins {
  unset_clock_uncertainty -setup [get_pins $pins]
}
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
source flow/plb_top/loop.tcl

# TIMING
# Slow corner, ideal clocks, estimated wires.
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set core_wns [path_slack -path_group clk]
set hold_wns [sta::worst_slack -min]
# The layout leaves scan_en and test_mode free with their clk input delay, so
# their paths into scan and reset pins are timed at 1 GHz, which sign-off times
# in shift mode only. They are counted apart from the functional paths.
set functional_wns 1e30
set functional_tns 0.0
set scan_tns 0.0
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  if {$start in {scan_en test_mode} || [string match */SE $end] || [string match */scan_en $end]} {
    set scan_tns [expr {$scan_tns + $slack}]
  } else {
    set functional_tns [expr {$functional_tns + $slack}]
  }
}
set functional_wns [path_slack -path_group clk -from [all_registers] -to [concat [all_registers -data_pins] [all_outputs]]]
report_checks -path_delay max -path_group clk -group_path_count 20 -format end -digits 1 > $reports/$stage.top_setup.txt
report_checks -path_delay max -path_group clk -fields {cap fanout} -digits 1 >> $reports/$stage.top_setup.txt

# LIST LOOP
set loop [list_loop_slacks $reports/$stage.loop.txt]
set loop_from [dict get $loop from_ring_slots]
set loop_into [dict get $loop into_ring_slots]
set loop_read [dict get $loop to_bounds_read]
set loop_slack [expr {min($loop_from, $loop_into, $loop_read)}]
set loop_allowance 60.0

# CHANNEL
# The horizontal channel lies between the lane rows, from the west ends of the
# west lanes to the east ends of the east lanes.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    lappend lanes [$inst getBBox]
  }
}
set left [tcl::mathfunc::min {*}[lmap box $lanes { $box xMin }]]
set right [tcl::mathfunc::max {*}[lmap box $lanes { $box xMax }]]
set bottom [tcl::mathfunc::min {*}[lmap box $lanes { $box yMax }]]
set top [tcl::mathfunc::max {*}[lmap box $lanes { $box yMin }]]

# A global route of the placement, not kept.
set congestion $reports/$stage.congestion.rpt
file delete -force $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
set guides $reports/$stage.guide
write_guides $guides

# Overflow of the gcells whose box lies in the channel, from the router's own
# report, which it writes only when some gcell is over.
set overflow 0
set channel_overflow 0
if {![grt::have_routes]} {
  error "report: the global route left no routes"
}
if {![file exists $congestion]} {
  set congestion /dev/null
}
set file [open $congestion]
while {[gets $file line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> value]} {
    set excess $value
  } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    incr overflow $excess
    if {$x0 * $scale >= $left && $x1 * $scale <= $right && $y0 * $scale >= $bottom && $y1 * $scale <= $top} {
      incr channel_overflow $excess
    }
  }
}
close $file

# Nets that run through the channel on its east-west layers, at cuts across it.
set cuts {}
for {set step 1} {$step < 20} {incr step 2} {
  lappend cuts [expr {$left + ($right - $left) * $step / 20}]
}
set crossings [dict create]
foreach cut $cuts {
  dict set crossings $cut 0
}
set file [open $guides]
while {[gets $file line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1} {
    if {$line ni {( )}} {
      set seen {}
    }
    continue
  }
  lassign $fields x0 y0 x1 y1 layer
  if {$layer ni {M2 M4 M6} || $y0 < $bottom || $y1 > $top} continue
  foreach cut $cuts {
    if {$x0 < $cut && $x1 > $cut && "$cut $layer" ni $seen} {
      lappend seen "$cut $layer"
      dict incr crossings $cut
    }
  }
}
close $file
file delete $guides
set busiest 0
set busiest_x 0
dict for {cut count} $crossings {
  if {$count > $busiest} {
    set busiest $count
    set busiest_x [expr {double($cut) / $scale}]
  }
}

# Tracks on M2, M4 and M6 across the channel, before the supply straps.
set tracks 0
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  foreach y [$grid getGridY] {
    if {$y >= $bottom && $y <= $top} {
      incr tracks
    }
  }
}

set summary [open $reports/$stage.top.txt w]
puts $summary [format "stage %s" $stage]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "clk_wns_ps %.1f" $core_wns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "register_wns_ps %.1f" $functional_wns]
puts $summary [format "functional_tns_ps %.1f" $functional_tns]
puts $summary [format "scan_control_tns_ps %.1f" $scan_tns]
puts $summary [format "loop_slack_ps %.1f" $loop_slack]
puts $summary [format "loop_allowance_ps %.1f" $loop_allowance]
puts $summary [format "loop_from_ring_slots_ps %.1f" $loop_from]
puts $summary [format "loop_into_ring_slots_ps %.1f" $loop_into]
puts $summary [format "loop_to_bounds_read_ps %.1f" $loop_read]
puts $summary [format "utilization_pct %.1f" [core_utilization]]
puts $summary [format "overflow_marked %d" $overflow]
puts $summary [format "channel_overflow %d" $channel_overflow]
puts $summary [format "channel_tracks %d" $tracks]
puts $summary [format "channel_nets_busiest %d at x %.1f um" $busiest $busiest_x]
dict for {cut count} $crossings {
  puts $summary [format "channel_nets_at_x %.1f %d" [expr {double($cut) / $scale}] $count]
}
close $summary
