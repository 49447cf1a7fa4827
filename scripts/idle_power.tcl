set platform $env(PLATFORM_DIR)
set top_out $env(IDLE_TOP_OUT)
set lane_out $env(IDLE_LANE_OUT)
set window $env(IDLE_WINDOW)
set report $env(IDLE_REPORT)
# The SRAM views hold one corner only, so their group is an estimate.
source [file join [file dirname [info script]] read_levels.tcl]
set lanes [read_levels $platform TT $top_out $lane_out "idle power"]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $env(IDLE_SDC)
set_propagated_clock [all_clocks]

# WINDOW
# The dump must span the whole window, so that a run cut short does not pass
# as a quiet one.
set vcd $env(IDLE_VCD)
set dump [open $vcd r]
set header ""
while {[gets $dump line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  if {[string match {*$timescale*} $line] || $header ne ""} {
    append header " " $line
  }
  if {[string match {*$end*} $header]} {
    break
  }
}
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> scale unit]} {
  error "idle power: no timescale in $vcd"
}
set first ""
while {[gets $dump line] >= 0} {
  if {[regexp {^#(\d+)} $line -> first]} {
    break
  }
}
seek $dump [expr {max(0, [file size $vcd] - 65536)}]
set tail [read $dump]
close $dump
set stamps [regexp -all -inline -line {^#(\d+)} $tail]
if {$first eq "" || [llength $stamps] == 0} {
  error "idle power: no time stamps in $vcd"
}
set last [lindex $stamps end]
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
set span_ns [expr {($last - $first) * $scale * $unit_ns}]
if {abs($span_ns - $env(IDLE_WINDOW_NS)) > 1.0} {
  error [format "idle power: %s spans %.1f ns, the window is %s ns" $vcd $span_ns $env(IDLE_WINDOW_NS)]
}

# ACTIVITY
read_vcd -scope $env(IDLE_SCOPE) $vcd
report_activity_annotation > $report.annotation.txt
set counts [open $report.annotation.txt r]
set pins 0
set unannotated ""
foreach line [split [read $counts] "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "unannotated"} {
      set unannotated $count
    }
  }
}
close $counts
if {$unannotated eq "" || $pins == 0} {
  error "idle power: no pin counts in $report.annotation.txt"
}
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]

# POWER
report_power -digits 4 > $report.power.txt
report_power -highest_power_instances 60 > $report.instances.txt
report_power -digits 4 -format json > $report.power.json
set groups [open $report.power.json r]
set json [read $groups]
close $groups
set line [list window $window span_ns [format %.1f $span_ns] pins $pins annotated_pct [format %.2f $annotated_pct]]
foreach {group label} {Total total Macro macro Clock clock Sequential sequential Combinational combinational} {
  set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group]
  if {![regexp $pattern $json -> watts]} {
    error "idle power: no $group total in $report.power.json"
  }
  set mw($label) [expr {1000.0 * $watts}]
  lappend line ${label}_mw [format %.4f $mw($label)]
}
lappend line cell_mw [format %.4f [expr {$mw(total) - $mw(macro)}]]
set summary [open $report.txt w]
puts $summary [join $line]
close $summary
puts [join $line]
