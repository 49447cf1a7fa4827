source flow/spares.tcl

# Nets whose pins changed, and cells that the ECO added, carry a property in
# the database, so that later stages find them whatever their names.
proc mark_touched {net} {
  if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc touched_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_instances {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_new] ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc mark_new {inst} {
  odb::dbBoolProperty_create $inst eco_new 1
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      mark_touched [$term getNet]
    }
  }
}

# The database's instances of a register by its RTL name: the name and the
# type tag that synthesis appends, with brackets escaped as the database keeps
# them. A name without an index also takes every bit.
proc register_insts {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $escaped || [string first "$escaped\$" $inst_name] == 0
        || ([string first {[} $name] < 0 && [string first "$escaped\\\[" $inst_name] == 0)} {
      lappend insts $inst
    }
  }
  return $insts
}

# The settings of a new flop, or an empty list where it has none.
proc flop_setting {inst} {
  foreach entry $::eco_flops {
    set escaped [string map {[ \\[ ] \\]} [lindex $entry 0]]
    if {[$inst getName] eq $escaped || [string first "$escaped\$" [$inst getName]] == 0} {
      return $entry
    }
  }
  return {}
}
