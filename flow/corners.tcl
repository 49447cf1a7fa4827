# Stages after the floorplan repair the slow and the fast corner together.
proc load_corners {db corners} {
  global min_layer max_layer clock_min_layer
  read_db $db
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_constraints
  set_wire_values
  set_dont_use $::dont_use
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_repair_options
  # A level can keep repair off its port nets, which then stay on the port buffers alone.
  if {[info exists ::fixed_port_nets] && $::fixed_port_nets} {
    set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
  }
}

# Hold repair alone may use the kit's delay cells, which the dont-use list bars
# from synthesis and setup repair. One delay cell there takes the place of two to
# four of the smallest buffers.
proc repair_hold {} {
  global hold_margin hold_cells
  set cells [get_lib_cells $hold_cells]
  unset_dont_use $cells
  # A level may narrow what hold repair pads (hold_repair_options).
  set options {}
  if {[info exists ::hold_repair_options]} { set options $::hold_repair_options }
  repair_timing -hold -hold_margin $hold_margin {*}$options
  set_dont_use $cells
}
