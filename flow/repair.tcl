source flow/common.tcl
load_stage $build/4_global_place.odb
estimate_parasitics -placement

# PORTS AND DESIGN RULES
buffer_ports -inputs -outputs
# A level that keeps repair off its port nets does so from here on, or setup
# repair can hang a register on the port past its buffer, where hold repair
# can no longer reach it.
if {[info exists fixed_port_nets] && $fixed_port_nets} {
  set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
}
repair_design
foreach tag $vt_tags {
  repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_$tag/L
  repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_$tag/H
}

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

save_stage 5_repair
