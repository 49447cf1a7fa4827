# Scan flops replace plain ones in place, and chains are stitched by location.
# ASAP7's SDFH has only QN, so each chain inverts at every stage.

proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Cuts a pin off a net that only a tie cell drives, and removes the tie cell once it drives nothing.
proc untie {pin} {
  set net [$pin getNet]
  $pin disconnect
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]

  # FLOPS
  set swapped 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      incr plain
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  # CLOCK GATES
  # Gates that synthesis inferred have their test pins tied low; in shift every gate must pass the clock.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] eq $enable} continue
    untie $test
    $test connect $enable
    incr gates
  }
  puts "scan: $swapped flops swapped, $plain without a scan twin, $gates clock gates joined to $enable_port"
}

# The port that a clock pin is fed from, through clock gates and buffers.
proc clock_root {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set pin [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_stitch {chains band avoid_tail report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scale [$block getDbUnitsPerMicron]
  set band [expr {round($band * $scale)}]

  # FLOPS BY CLOCK
  # Spare flops have their clock tied low and join no chain.
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    # A snake: even bands run west to east, odd bands back.
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend by_clock $clock [list $row $key [$inst getName] $inst]
  }

  set chains_of {}
  foreach chain $chains {
    dict lappend chains_of [lindex $chain 2] $chain
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains_of $clock]} {
      error "scan: [llength [dict get $by_clock $clock]] flops on clock '$clock' have no chain"
    }
  }

  set out [open $report w]
  set index 0
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    set own [dict get $chains_of $clock]
    set flops [lsort -index 2 [dict get $by_clock $clock]]
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    # SHARE OF THIS CHAIN
    set count [llength $own]
    set place [lsearch -exact $own $chain]
    set first [expr {[llength $flops] * $place / $count}]
    set last [expr {[llength $flops] * ($place + 1) / $count - 1}]
    set members [lmap flop [lrange $flops $first $last] { lindex $flop 3 }]

    # A chain must not end on a synchronizer's first stage, which would take the port into the crossing.
    if {[llength $members] > 1 && [string match $avoid_tail [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # LINKS
    # A chain may first pass through the chains of hardened blocks, given as {instance input output}.
    set previous [port_net $scan_in]
    foreach segment [lindex $chain 3] {
      lassign $segment instance input output
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        error "scan: no block instance $instance"
      }
      set pin [$inst findITerm $input]
      untie $pin
      $pin connect $previous
      set pin [$inst findITerm $output]
      set previous [$pin getNet]
      # Where the RTL joins the block's output straight to the port, the port moves to the chain's last stage.
      if {$previous ne "NULL" && [llength [$previous getBTerms]]} {
        $pin disconnect
        set previous NULL
      }
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${instance}_$output]
        $pin connect $previous
      }
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $out "$index [$flop getName]"
    }
    # The RTL ties the scan output low through a buffer, which now takes the chain's last stage.
    set port [port_net $scan_out]
    set buffer ""
    foreach pin [$port getITerms] {
      if {[$pin isOutputSignal]} {
        set buffer [$pin getInst]
      }
    }
    if {$buffer eq "" && [llength [lindex $chain 3]]} {
      set bterm [$block findBTerm $scan_out]
      $bterm connect $previous
      odb::dbNet_destroy $port
    } elseif {$buffer eq "" || [[$buffer getMaster] findMTerm A] eq "NULL"} {
      error "scan: $scan_out is not driven by a buffer"
    } else {
      untie [$buffer findITerm A]
      [$buffer findITerm A] connect $previous
    }
    puts "scan: chain $index from $scan_in to $scan_out through [llength $members] flops"
    incr index
  }
  close $out
}
