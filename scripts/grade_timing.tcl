set platform $env(PLATFORM_DIR)
set level $env(MEASURE_LEVEL)
set corner $env(MEASURE_CORNER)
set period $env(MEASURE_PERIOD)
set lane_out $env(MEASURE_LANE_OUT)
set report $env(MEASURE_REPORT)
set_thread_count $env(MEASURE_THREADS)
file mkdir [file dirname $report]
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}

# LIBRARIES
# Sign-off keeps its own copy of the libraries that it changes, so that copy is
# read where the sign-off folder holds one.
proc signoff_library {out path} {
  if {[file exists $out/liberty$path]} {
    return $out/liberty$path
  }
  return $path
}

foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [signoff_library $lane_out $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]]
  }
}
if {$level eq "plb_lane"} {
  set macros {fakeram_256x64}
} else {
  set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND WIRES
read_verilog $lane_out/layout/final.v
if {$level eq "plb_lane"} {
  link_design plb_lane
  read_spef $lane_out/parasitics/$corner.spef
} else {
  set top_out $env(MEASURE_TOP_OUT)
  read_verilog $top_out/layout/final.v
  link_design plb_top
  foreach lane $lanes {
    if {[llength [get_cells $lane/*]] == 0} {
      error "grade: $lane is not linked to the lane's netlist"
    }
  }
  read_spef $top_out/parasitics/$corner.spef
  foreach lane $lanes {
    read_spef -path $lane $lane_out/parasitics/$corner.spef
  }
}
report_parasitic_annotation -report_unannotated

# CONSTRAINTS AT THE GRADE PERIOD
# The released SDC is read from a copy whose func clock period and clk-pclk
# crossing bound are the grade's. Every other figure stays as released, port
# delays in picoseconds included.
proc grade_sdc {source period target} {
  set file [open $source]
  set text [read $file]
  close $file
  set changes [regsub -all -line {^(\s*set clk_period) 1000$} $text "\\1 $period" text]
  if {$changes != 1} {
    error "grade: $source sets the func clock period $changes times, not once"
  }
  if {[string match *plb_top* [file tail $source]]} {
    set changes [regsub -all {(set_max_delay -ignore_clock_latency) 1000 (-from \[get_clocks )} $text "\\1 $period \\2" text]
    if {$changes != 2} {
      error "grade: $source bounds the clk-pclk crossings $changes times, not twice"
    }
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}

if {$level eq "plb_lane"} {
  set sdc_source constraints/plb_lane.sdc
} else {
  set sdc_source constraints/plb_top.sdc
}
set sdc $report.sdc
grade_sdc $sdc_source $period $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set clk_period [get_property [get_clocks clk] period]
if {abs($clk_period - $period) > 0.001} {
  error "grade: clk has a period of $clk_period ps, not $period"
}
set mean_arrival [mean_clock_arrival clk]

# CONSTRAINTS AS READ
# One path of each kind, with its clocks expanded, shows the uncertainty,
# derates, port delays and bounds that were applied.
proc report_sample {file title args} {
  puts $file "# $title"
  with_output_to_variable text {report_checks -path_delay max -format full_clock_expanded -digits 1 {*}$args}
  puts $file $text
}

set samples [open $report.samples.txt w]
if {$level eq "plb_lane"} {
  report_sample $samples "lane bus input" -from [get_ports bus_*]
  report_sample $samples "j issue input" -from [get_ports jq_*]
  report_sample $samples "result output" -to [get_ports res_*]
  report_sample $samples "reset input" -from [get_ports rst_n]
  report_sample $samples "worst path"
} else {
  report_sample $samples "load stream input" -from [get_ports ld_t*]
  report_sample $samples "load stream ready" -to [get_ports ld_tready]
  report_sample $samples "list output" -to [get_ports lst_*]
  report_sample $samples "credit input" -from [get_ports crd_return]
  report_sample $samples "core reset" -from [get_ports rst_n]
  report_sample $samples "crossing pclk to clk" -from [get_clocks pclk] -to [get_clocks clk]
  report_sample $samples "crossing clk to pclk" -from [get_clocks clk] -to [get_clocks pclk]
  report_sample $samples "into a lane" -through [get_pins u_lane_0/bus_*]
  report_sample $samples "out of a lane" -through [get_pins u_lane_0/res_*]
}
close $samples

# ENDPOINT CLASSES
# Every timed endpoint counts once, with its worst path, in the first class
# that its start and end match. The bounds read address pins are SRAM inputs,
# which come first, so that loop segment is given by its own slack below.
set class_order {sram_read sram_input loop_from_slots loop_into_slots loop_bounds_read
  ring_release_q kept_q lane_internal lane_port between_lanes load_port list_port credit_port other}

set macro_masters {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  dict set macro_masters [get_full_name $cell] [get_property $cell ref_name]
}
if {![dict size $macro_masters]} {
  error "grade: no SRAM macro found"
}

proc pin_instance {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return ""
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc lane_copy {name} {
  global level
  if {[pin_instance $name] eq ""} {
    return ""
  }
  if {$level eq "plb_lane"} {
    return lane
  }
  if {[regexp {^(u_lane_[0-9]+)/} $name -> lane]} {
    return $lane
  }
  return ""
}

proc path_classes {start end} {
  global macro_masters
  set start_instance [pin_instance $start]
  set end_instance [pin_instance $end]
  set end_pin [string range $end [expr {[string length $end_instance] + 1}] end]
  set classes {}
  if {[dict exists $macro_masters $start_instance]} {
    lappend classes sram_read
  }
  if {[dict exists $macro_masters $end_instance]} {
    lappend classes sram_input
  }
  if {[string match u_dispatcher.ring_slots* $start_instance]} {
    lappend classes loop_from_slots
  }
  if {[string match u_dispatcher.ring_slots* $end_instance] && $end_pin eq "D"} {
    lappend classes loop_into_slots
  }
  if {[dict exists $macro_masters $end_instance] && [dict get $macro_masters $end_instance] eq "fakeram7_64x256"
      && ([string match addr_in* $end_pin] || $end_pin eq "ce_in")} {
    lappend classes loop_bounds_read
  }
  if {[string match u_dispatcher.ring_release_q* $end_instance]} {
    lappend classes ring_release_q
  }
  if {[string match u_compactor.kept_q* $end_instance]} {
    lappend classes kept_q
  }
  set start_lane [lane_copy $start]
  set end_lane [lane_copy $end]
  if {$start_lane ne "" && $start_lane eq $end_lane} {
    lappend classes lane_internal
  } elseif {$start_lane ne "" && $end_lane ne ""} {
    lappend classes between_lanes
  } elseif {$start_lane ne "" || $end_lane ne ""} {
    lappend classes lane_port
  }
  foreach {class pattern} {load_port ld_* list_port lst_* credit_port crd_*} {
    if {($start_instance eq "" && [string match $pattern $start]) || ($end_instance eq "" && [string match $pattern $end])} {
      lappend classes $class
    }
  }
  if {![llength $classes]} {
    lappend classes other
  }
  return $classes
}

# Worst path of every timed endpoint, as {endpoint start slack classes}
proc endpoint_paths {delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 1] <= $slack} continue
    dict set worst $end [list [get_full_name [get_property $path startpoint]] $slack]
  }
  set found {}
  dict for {end entry} $worst {
    lassign $entry start slack
    lappend found [list $end $start $slack [path_classes $start $end]]
  }
  return $found
}

proc class_table {delay label file} {
  global class_order
  set endpoints [endpoint_paths $delay]
  foreach class $class_order {
    set timed($class) 0
    set count($class) 0
    set total($class) 0.0
    set worst($class) {}
  }
  set overlaps {}
  foreach entry $endpoints {
    lassign $entry end start slack classes
    set class [lindex $classes 0]
    incr timed($class)
    if {![llength $worst($class)] || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack $start $end]
    }
    if {$slack >= 0} continue
    incr count($class)
    set total($class) [expr {$total($class) + $slack}]
    foreach also [lrange $classes 1 end] {
      dict incr overlaps "$class $also"
    }
  }

  # The classes must add up to the timer's own count and total.
  set sum 0.0
  set counted 0
  foreach class $class_order {
    set sum [expr {$sum + $total($class)}]
    incr counted $count($class)
  }
  set timer_total [total_negative_slack -[expr {$delay eq "max" ? "max" : "min"}]]
  if {abs($sum - $timer_total) > max(0.5, 0.001 * abs($timer_total))} {
    error "grade: $label classes total $sum ps against the timer's $timer_total ps"
  }

  puts $file [format "# %s: %d failing of %d timed endpoints, TNS %.1f ps (timer %.1f ps)" $label $counted [llength $endpoints] $sum $timer_total]
  puts $file [format "%-17s %7s %7s %9s %11s  %s" class timed failing worst_ps tns_ps "worst path (start -> end)"]
  foreach class $class_order {
    if {$timed($class)} {
      lassign $worst($class) slack start end
      puts $file [format "%-17s %7d %7d %9.1f %11.1f  %s -> %s" $class $timed($class) $count($class) $slack $total($class) $start $end]
    } else {
      puts $file [format "%-17s %7d %7d %9s %11s" $class 0 0 - -]
    }
  }
  puts $file "# failing endpoints counted in the first class that also match a later one"
  dict for {pair number} $overlaps {
    puts $file "overlap $pair $number"
  }
  puts $file ""
}

set classes [open $report.classes.txt w]
class_table max "setup $corner at $period ps" $classes
class_table min "hold $corner at $period ps" $classes
close $classes

# SUMMARY
proc worst_path_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "grade: no path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

set summary [open $report.txt w]
puts $summary [format "%s %s period_ps %.1f setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f mean_clock_arrival_ps %.1f" \
  $level $corner $period [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $mean_arrival]

if {$level ne "plb_lane"} {
  # LIST LOOP AND THE ECO'S REGISTERS
  # The segments as the flow's loop report takes them.
  set bounds_inputs {}
  foreach cell [get_cells -filter "ref_name == fakeram7_64x256" *] {
    lappend bounds_inputs {*}[get_pins [get_full_name $cell]/addr_in*] {*}[get_pins [get_full_name $cell]/ce_in]
  }
  set loop_paths [open $report.loop.txt w]
  foreach {name args} [list \
      loop_from_slots [list -from [get_cells u_dispatcher.ring_slots*]] \
      loop_into_slots [list -to [get_pins u_dispatcher.ring_slots*/D]] \
      loop_bounds_read [list -to $bounds_inputs] \
      ring_release_q [list -to [get_cells u_dispatcher.ring_release_q*]] \
      kept_q [list -to [get_cells u_compactor.kept_q*]]] {
    puts $summary [format "%s %s %s_ps %.1f" $level $corner $name [worst_path_slack -path_group clk {*}$args]]
    puts $loop_paths "# $name"
    with_output_to_variable text {report_checks -path_delay max -path_group clk {*}$args -format full_clock_expanded -fields {cap fanout} -digits 1}
    puts $loop_paths $text
  }
  close $loop_paths

  # CHANNEL
  # Each lane port is read at the lane's own pin buffer on the port's net: its
  # input for a lane input, its output for a lane output. There the latest
  # arrival, counted from the mean clock arrival, is the share of the cycle
  # that the launching side takes, and the period less the earliest required
  # time is the share of the capturing side, setup and clock offset included.
  set channel [open $report.channel.txt w]
  puts $channel [format "# mean clock arrival %.1f ps, period %.1f ps; shares in ps" $mean_arrival $period]
  puts $channel [format "%-9s %-7s %-3s %5s %9s %10s %10s  %s" lane group dir pins slack_ps top_share lane_share "worst path (start -> end)"]
  foreach lane $lanes {
    foreach {group direction} {bus_* in jq_* in rst_n in res_* out} {
      set side [expr {$direction eq "in" ? "input" : "output"}]
      set buffers {}
      foreach port [get_pins $lane/$group] {
        # A port that the lane leaves unread has no pin buffer and is skipped.
        lappend buffers {*}[get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == $side"]
      }
      if {![llength $buffers]} {
        error "grade: no pin buffer on $lane/$group"
      }
      set latest -1e9
      set earliest 1e9
      foreach pin $buffers {
        foreach edge {rise fall} {
          set latest [expr {max($latest, [get_property $pin arrival_max_$edge])}]
          set earliest [expr {min($earliest, [get_property $pin required_max_$edge])}]
        }
      }
      if {$latest < -1e6 || $earliest > 1e6} {
        error "grade: $lane/$group is not timed"
      }
      set launch_share [expr {$latest - $mean_arrival}]
      set capture_share [expr {$period + $mean_arrival - $earliest}]
      if {$direction eq "in"} {
        lassign [list $launch_share $capture_share] top_share lane_share
      } else {
        lassign [list $launch_share $capture_share] lane_share top_share
      }
      set path [lindex [find_timing_paths -path_delay max -through $buffers -group_path_count 1] 0]
      if {$path eq ""} {
        error "grade: no path through $lane/$group"
      }
      puts $channel [format "%-9s %-7s %-3s %5d %9.1f %10.1f %10.1f  %s -> %s" $lane $group $direction [llength $buffers] \
        [get_property $path slack] $top_share $lane_share \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $channel

  # BOUNDS READ
  # Clock arrival at each bounds macro against the registers that its read
  # data reaches and those that feed its inputs, by register name, with the
  # worst read and address paths.
  proc register_stem {name} {
    regsub {[\[$].*$} [pin_instance $name] "" stem
    return $stem
  }

  proc clock_arrivals {file role pins} {
    set arrivals {}
    foreach pin $pins {
      if {[pin_instance [get_full_name $pin]] eq ""} continue
      set instance [pin_instance [get_full_name $pin]]
      set clock_pin [get_pins -quiet $instance/CLK]
      if {![llength $clock_pin]} {
        set clock_pin [get_pins -quiet $instance/clk]
      }
      if {![llength $clock_pin]} {
        error "grade: $instance has no clock pin"
      }
      dict lappend arrivals [register_stem [get_full_name $pin]] [get_property $clock_pin arrival_max_rise]
    }
    set all {}
    dict for {stem times} $arrivals {
      lappend all {*}$times
      puts $file [format "  %-7s %5d mean %6.1f min %6.1f max %6.1f  %s" $role [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $stem]
    }
    puts $file [format "  %-7s %5d mean %6.1f min %6.1f max %6.1f  all" $role [llength $all] \
      [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  }

  set bounds [open $report.bounds.txt w]
  puts $bounds [format "# late clock arrivals in ps at %s; mean at the registers %.1f ps" $corner $mean_arrival]
  foreach cell [get_cells -filter "ref_name == fakeram7_64x256" *] {
    set macro [get_full_name $cell]
    puts $bounds [format "%s clk %.1f" $macro [get_property [get_pins $macro/clk] arrival_max_rise]]
    clock_arrivals $bounds reader [get_fanout -from [get_pins $macro/rd_out*] -endpoints_only -flat]
    clock_arrivals $bounds writer [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]
  }
  foreach cell [get_cells -filter "ref_name == fakeram7_64x256" *] {
    set macro [get_full_name $cell]
    puts $bounds "# $macro read"
    with_output_to_variable text {report_checks -path_delay max -through [get_pins $macro/rd_out*] -format full_clock_expanded -digits 1}
    puts $bounds $text
    puts $bounds "# $macro address"
    with_output_to_variable text {report_checks -path_delay max -to [get_pins "$macro/addr_in* $macro/ce_in"] -format full_clock_expanded -digits 1}
    puts $bounds $text
  }
  close $bounds
}
close $summary
