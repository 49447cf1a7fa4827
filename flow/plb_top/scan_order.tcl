# Clock-aware scan order, once the clock tree stands.
#
# The first stitch orders the flops by location alone, before the tree exists,
# so that neighbours in a chain can hang on different clock-gate branches whose
# arrivals differ by 30 ps and more at the fast corner; each such hop then needs
# hold delay on its scan input (run record *Top area recovery*). Here the flops
# of each clock are chained leaf by leaf: the flops on one leaf net (one branch
# of one clock gate) follow each other in placement order, and the tour goes
# from leaf to leaf by the least cost, where a hop costs its length plus a price
# on each picosecond by which the next leaf is clocked later than the last one
# at the fast corner. A later capture clock is what costs hold; an earlier one
# costs only shift setup, which has most of the 10 ns shift period to spare.
# The chains keep their number, their block segments and their share of the
# flops (the same split as the first stitch), and their order is written anew.
#
# Called from the tree stage with the flops' clock arrivals estimated on the
# placement. Settings: scan_order_skew_price (um per ps), scan_order_skew_free
# (ps of later capture that costs nothing), scan_avoid_tail.

proc scan_order_arrivals {flops corner} {
  # Earliest rising arrival at each flop's clock pin, at the given corner
  set arrivals [dict create]
  foreach flop $flops {
    set pin [get_pins [string map {[ \\[ ] \\]} [$flop getName]]/CLK]
    set value [get_property $pin arrival_min_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      error "scan_order: no clock arrival at [$flop getName]/CLK"
    }
    dict set arrivals $flop $value
  }
  return $arrivals
}

proc scan_order_tour {flops arrivals start_x start_y price free} {
  # Groups: the flops of each leaf net, with their mean arrival.
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set group_arrival [dict create]
  dict for {leaf members} $groups {
    set sum 0.0
    foreach flop $members { set sum [expr {$sum + [dict get $arrivals $flop]}] }
    dict set group_arrival $leaf [expr {$sum / [llength $members]}]
  }
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set price_dbu [expr {$price * $scale}]

  set order {}
  set x $start_x
  set y $start_y
  set current_arrival ""
  set open [dict keys $groups]
  while {[llength $open]} {
    # NEXT LEAF: the least cost of the hop from where the chain stands to the
    # leaf's nearest flop, plus the price of a later clock.
    set best ""
    set best_cost 1e300
    foreach leaf $open {
      set near 1e300
      foreach flop [dict get $groups $leaf] {
        lassign [$flop getLocation] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d < $near} { set near $d }
      }
      set late 0.0
      if {$current_arrival ne ""} {
        set late [expr {max(0.0, [dict get $group_arrival $leaf] - $current_arrival - $free)}]
      }
      set cost [expr {$near + $price_dbu * $late}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $leaf
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]

    # WITHIN THE LEAF: nearest neighbour from where the chain stands.
    set members [dict get $groups $best]
    while {[llength $members]} {
      set pick ""
      set pick_d 1e300
      foreach flop $members {
        lassign [$flop getLocation] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d < $pick_d} {
          set pick_d $d
          set pick $flop
        }
      }
      set members [lsearch -all -inline -not -exact $members $pick]
      lappend order $pick
      lassign [$pick getLocation] x y
    }
    set current_arrival [dict get $group_arrival $best]
  }
  return $order
}

# The net at the one scan input that a chain's start reaches through buffers
proc scan_order_entry {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found $current
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan_order: [llength $found] scan inputs behind [$net getName], one expected"
  }
  return [lindex $found 0]
}

# Buffers left driving nothing once scan inputs move, removed back to their driver.
proc scan_order_sweep {nets} {
  set block [ord::get_db_block]
  set removed 0
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend queue $input }
  }
  return $removed
}

proc scan_order {chains avoid_tail report corner price free} {
  set block [ord::get_db_block]

  # FLOPS BY CLOCK, and the chains of each clock
  # Spare flops have their clock tied low and join no chain.
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }
  set chains_of [dict create]
  foreach chain $chains {
    dict lappend chains_of [lindex $chain 2] $chain
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains_of $clock]} {
      error "scan_order: [llength [dict get $by_clock $clock]] flops on clock '$clock' have no chain"
    }
  }

  set swept_nets {}
  set index 0
  set orders [dict create]
  dict for {clock flops} $by_clock {
    set own [dict get $chains_of $clock]
    # The tour starts at the end of the first chain's last block segment, or at its scan input.
    set first [lindex $own 0]
    set start_x 0
    set start_y 0
    set segments [lindex $first 3]
    if {[llength $segments]} {
      lassign [lindex $segments 0] instance input output
      lassign [[[$block findInst $instance] findITerm $output] getAvgXY] found start_x start_y
    } else {
      set port [$block findBTerm [lindex $first 0]]
      set box [$port getBBox]
      set start_x [$box xMin]
      set start_y [$box yMin]
    }
    set arrivals [scan_order_arrivals $flops $corner]
    dict set orders $clock [scan_order_tour $flops $arrivals $start_x $start_y $price $free]
    dict set orders $clock,arrivals $arrivals
  }

  # ENTRIES: the net at the scan input of each chain's first flop, found from the
  # scan input port or from the last block segment through buffers.
  set entries [dict create]
  set index 0
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    set segments [lindex $chain 3]
    if {[llength $segments]} {
      lassign [lindex $segments end] instance input output
      set start [[[$block findInst $instance] findITerm $output] getNet]
    } else {
      set start [[$block findBTerm $scan_in] getNet]
    }
    if {$start eq "NULL"} { error "scan_order: chain $index has no net at its start" }
    dict set entries $index [scan_order_entry $start]
    incr index
  }
  set index 0

  set later_hops 0
  set out [open $report.new w]
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    set own [dict get $chains_of $clock]
    set order [dict get $orders $clock]
    set arrivals [dict get $orders $clock,arrivals]
    set count [llength $own]
    set place [lsearch -exact $own $chain]
    set first [expr {[llength $order] * $place / $count}]
    set last [expr {[llength $order] * ($place + 1) / $count - 1}]
    set members [lrange $order $first $last]
    if {[llength $members] > 1 && [string match $avoid_tail [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # The chain's entry, as found above
    set previous [dict get $entries $index]

    # UNSTITCH
    foreach flop $members {
      set pin [$flop findITerm SI]
      set net [$pin getNet]
      if {$net ne "NULL"} {
        $pin disconnect
        lappend swept_nets $net
      }
    }

    # STITCH
    set last_arrival ""
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set arrival [dict get $arrivals $flop]
      if {$last_arrival ne "" && $arrival - $last_arrival > $free} { incr later_hops }
      set last_arrival $arrival
      puts $out "$index [$flop getName]"
    }

    # The scan output: the port buffer's input, or the port itself, takes the last stage.
    set port_net [[$block findBTerm $scan_out] getNet]
    set buffer ""
    if {$port_net ne "NULL"} {
      foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
      }
    }
    if {$buffer ne "" && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]] && [$buffer findITerm A] ne "NULL"} {
      # Through the port buffers to the first one that the chain's last stage feeds
      set pin [$buffer findITerm A]
      # A buffer whose output feeds this pin alone belongs to the port's path.
      while {1} {
        set feed [$pin getNet]
        if {$feed eq "NULL" || [llength [$feed getBTerms]]} break
        set loads 0
        set up ""
        foreach other [$feed getITerms] {
          if {[$other isOutputSignal]} { set up [$other getInst] } else { incr loads }
        }
        if {$loads != 1 || $up eq "" || ![regexp {^(BUF|HB)} [[$up getMaster] getName]]} break
        set pin [$up findITerm A]
      }
      set old [$pin getNet]
      $pin disconnect
      $pin connect $previous
      if {$old ne "NULL"} { lappend swept_nets $old }
    } elseif {$port_net ne "NULL" && [$port_net getFirstOutput] ne "NULL" && [[[$port_net getFirstOutput] getInst] getMaster] isSequential} {
      set bterm [$block findBTerm $scan_out]
      $bterm disconnect
      $bterm connect $previous
      lappend swept_nets $port_net
    } else {
      error "scan_order: $scan_out is driven by neither a buffer nor a flop"
    }
    puts "scan_order: chain $index from $scan_in to $scan_out through [llength $members] flops"
    incr index
  }
  close $out
  file rename -force $report.new $report
  set removed [scan_order_sweep [lsort -unique $swept_nets]]
  puts "scan_order: $later_hops hops to a leaf clocked over $free ps later, $removed buffers left idle removed"
}
