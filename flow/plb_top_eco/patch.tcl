source flow/common.tcl
source flow/scan.tcl
source flow/plb_top_eco/eco.tcl
read_db $env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set spares_before [spare_places]

proc patch_net {kind name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      error "patch: net $name is not in the routed design"
    }
    set net [odb::dbNet_create $block $name]
  }
  mark_touched $net
  return $net
}

set lines {}
set handle [open $env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  lappend lines [split $line \t]
}
close $handle

# NEW CELLS
# Logic keeps the master that synthesis chose; registers take their scan twin.
set added 0
set flops 0
foreach fields $lines {
  lassign $fields kind name master twin
  if {$kind eq "cell"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    incr added
    # A copy of a routed cell starts where that cell stands.
    if {$twin ne "" && [set original [$block findInst $twin]] ne "NULL"} {
      lassign [$original getLocation] x y
      odb::dbIntProperty_create $inst eco_x $x
      odb::dbIntProperty_create $inst eco_y $y
    }
  } elseif {$kind eq "flop"} {
    set twin [scan_twin $master]
    if {$twin eq ""} {
      error "patch: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    # The clock gates or ports whose leaves may clock it
    odb::dbStringProperty_create $inst eco_clock [join [lrange $fields 3 end] " "]
    incr flops
  } else {
    continue
  }
  if {$inst eq "NULL"} {
    error "patch: $name could not be made a $master"
  }
  odb::dbBoolProperty_create $inst eco_new 1
}

# CONNECTIONS
foreach fields $lines {
  lassign $fields kind name pin net_kind net_name
  if {$kind ne "pin"} continue
  set term [[$block findInst $name] findITerm $pin]
  $term connect [patch_net $net_kind $net_name]
}

# END POINTS
# Each changed end point leaves its old net, whose driver may then be dead.
set rewired 0
set dead {}
foreach fields $lines {
  lassign $fields kind name pin net_kind net_name
  if {$kind ne "sink"} continue
  if {$name eq "PORT"} {
    set term [$block findBTerm $pin]
  } else {
    set term [[$block findInst $name] findITerm $pin]
  }
  set old [$term getNet]
  $term disconnect
  $term connect [patch_net $net_kind $net_name]
  if {$old ne "NULL"} {
    mark_touched $old
    lappend dead [$old getName]
  }
  incr rewired
}

# INNER NETS
# Every load of a net that takes a new driver moves to the new net.
set moved 0
foreach fields $lines {
  lassign $fields kind name net_kind net_name
  if {$kind ne "move"} continue
  set old [$block findNet $name]
  if {$old eq "NULL"} {
    error "patch: net $name is not in the routed design"
  }
  set net [patch_net $net_kind $net_name]
  foreach term [$old getITerms] {
    if {[$term isOutputSignal]} continue
    $term disconnect
    $term connect $net
  }
  foreach port [$old getBTerms] {
    $port disconnect
    $port connect $net
  }
  mark_touched $old
  lappend dead $name
  incr moved
}

# SWEEP
# Logic left without a load goes, and so, in turn, does the logic behind it.
set removed {}
while {[llength $dead]} {
  set dead [lassign $dead name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[is_spare $driver]} continue
  set live 0
  set inputs {}
  foreach term [$driver getITerms] {
    set other [$term getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} {
      if {$other ne $net && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]])} {
        set live 1
      }
    } else {
      lappend inputs $other
    }
  }
  if {$live} continue
  lappend removed "[$driver getName] [$master getName]"
  set outputs {}
  foreach term [$driver getITerms] {
    set other [$term getNet]
    if {$other ne "NULL" && [$term isOutputSignal] && $other ne $net} {
      lappend outputs $other
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach other $outputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      odb::dbNet_destroy $other
    }
  }
  foreach other $inputs {
    mark_touched $other
    lappend dead [$other getName]
  }
}

set handle [open $build/removed_cells.txt w]
puts $handle [join $removed \n]
close $handle
puts "patch: $added cells and $flops registers added, $moved nets given new drivers, $rewired end points rewired, [llength $removed] dead cells removed"
check_spares_kept $spares_before patch

save_stage e2_patch
