set limit_pct $env(IDLE_LIMIT_PCT)
set least_annotated_pct $env(IDLE_ANNOTATED_PCT)
set failures 0

# WINDOWS
foreach window {idle workload} {
  set file $env(IDLE_OUT)/$window.txt
  set figures {}
  if {[file readable $file]} {
    set source [open $file r]
    set figures [string trim [read $source]]
    close $source
  }
  set missing 0
  foreach key {span_ns pins annotated_pct cell_mw clock_mw sequential_mw combinational_mw macro_mw} {
    if {[catch {dict get $figures $key} value] || ![string is double -strict $value]} {
      set missing 1
    }
  }
  if {$missing} {
    puts "idle power: no figures for the $window window in $file"
    incr failures
    continue
  }
  set cell_mw($window) [dict get $figures cell_mw]
  puts [format "idle power: %s window of %s ns, %s%% of %s pins annotated, standard cells %.3f mW (clock %.3f, sequential %.3f, combinational %.3f), SRAMs %.3f mW" \
    $window [dict get $figures span_ns] [dict get $figures annotated_pct] [dict get $figures pins] $cell_mw($window) \
    [dict get $figures clock_mw] [dict get $figures sequential_mw] [dict get $figures combinational_mw] [dict get $figures macro_mw]]
  if {[dict get $figures annotated_pct] < $least_annotated_pct} {
    puts "idle power: the $window window annotates fewer than $least_annotated_pct% of the pins"
    incr failures
  }
}

# RATIO
if {[info exists cell_mw(idle)] && [info exists cell_mw(workload)]} {
  if {$cell_mw(workload) <= 0.0} {
    puts "idle power: the workload's standard-cell power is not positive"
    incr failures
  } else {
    set ratio_pct [expr {100.0 * $cell_mw(idle) / $cell_mw(workload)}]
    puts [format "idle power: idle %.3f mW against the workload's %.3f mW is %.2f%%, at most %s%%" \
      $cell_mw(idle) $cell_mw(workload) $ratio_pct $limit_pct]
    if {$ratio_pct > $limit_pct} {
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
