# Inputs among ports that reach some endpoint by a path that no max delay
# bounds. The timer reports a single path per endpoint, so the endpoints that a
# max delay bounds are compared with all that the port reaches.
proc unbounded_inputs {ports} {
  set unbounded {}
  foreach port $ports {
    set bounded [dict create]
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        dict set bounded [get_full_name [get_property $end endpoint]] 1
      }
    }
    set reached [lmap pin [get_fanout -from [get_ports $port] -endpoints_only] { get_full_name $pin }]
    set open [lmap pin $reached { expr {[dict exists $bounded $pin] ? [continue] : $pin} }]
    if {![llength $reached] || [llength $open]} {
      puts "report: $port reaches [llength $reached] endpoints, [llength $open] of them without a max delay ([lindex $open 0])"
      lappend unbounded $port
    }
  }
  return $unbounded
}

# Runs check_setup into file and stops on every finding but two kinds.
# A spare flop's clock is tied low, so check_setup lists it as an unclocked
# register. Pins of spare cells (spare_*) are exempt by name, because no spare
# drives anything until a fix wires it in.
# An asynchronous input such as a reset has no input delay on purpose when
# set_max_delay -ignore_clock_latency bounds it. Such a port is exempt only if
# every path from it ends under a max delay, so a port that some path leaves
# unconstrained still stops the report.
proc check_constraints {file} {
  check_setup -verbose > $file
  set check [open $file]
  set lines [split [string trim [read $check]] \n]
  close $check
  set findings {}
  set spare_pins 0
  set bounded {}
  set heading ""
  set items {}
  foreach line [concat $lines [list ""]] {
    if {$heading ne "" && [regexp {^\s+(\S+)$} $line -> item]} {
      lappend items $item
      continue
    }
    if {$heading ne ""} {
      set others [lsearch -all -inline -not -glob $items spare_*]
      incr spare_pins [expr {[llength $items] - [llength $others]}]
      if {[string match {*missing set_input_delay*} $heading]} {
        set unbounded [unbounded_inputs $others]
        lappend bounded {*}[lmap port $others { expr {$port in $unbounded ? [continue] : $port} }]
        set others $unbounded
      }
      if {![llength $items] || [llength $others]} {
        lappend findings $heading {*}$others
      }
    }
    set heading $line
    set items {}
  }
  puts "report: $spare_pins check_setup findings on spare pins exempt"
  if {[llength $bounded]} {
    puts "report: inputs without input delay, bounded by a max delay on every path: [join $bounded]"
  }
  if {[llength $findings]} {
    error "check_setup: [join $findings \n]"
  }
}
