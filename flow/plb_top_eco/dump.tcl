source flow/common.tcl
source flow/spares.tcl

# DESIGN
# Either a saved database or a netlist of library cells, macros and hardened blocks.
if {[info exists env(DUMP_DB)]} {
  read_db $env(DUMP_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  read_verilog $env(DUMP_NETLIST)
  link_design $top
}
set block [ord::get_db_block]

# CONNECTIONS
# One line a port (B), an instance (I) and a signal pin (P), tab separated.
# Spare cells are no part of the function. They are left out, so that the
# cone finder neither compares them nor takes their nets for a patch.
proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

set out [open $env(DUMP_OUT) w]
foreach port [$block getBTerms] {
  puts $out [join [list B [$port getName] [$port getIoType] [net_name [$port getNet]]] \t]
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [is_spare $inst]} continue
  lassign [$inst getLocation] x y
  puts $out [join [list I [$inst getName] [$master getName] [$master getType] $x $y [$inst getPlacementStatus]] \t]
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out [join [list P [$mterm getName] [$mterm getIoType] [net_name [$pin getNet]]] \t]
  }
  incr count
}
close $out
puts "dump: [llength [$block getBTerms]] ports and $count instances written to $env(DUMP_OUT)"
