# PORT REGISTERS
# Registers whose data inputs an input port reaches, through logic, as their
# clock pins. Clock gates whose enable a port reaches are left out.
proc port_registers {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    if {![regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "port_registers: no instance $name"
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [register_clock_pin $inst]
    if {$clock_pin eq "NULL"} {
      error "port_registers: no clock pin on $name"
    }
    dict set found $clock_pin 1
  }
  return [dict keys $found]
}

proc register_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin_of {iterm} {
  get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Rising arrival of a clock at a pin at one corner, midway between early and
# late, as the port budgets take the mean clock arrival. A session may hold
# several corners, so the corner is always named.
proc rise_arrival {iterm clock corner} {
  set pin [sta_pin_of $iterm]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "rise_arrival: no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

