source flow/common.tcl

# One set of extraction rules serves every corner, so one file is written.
read_db $build/$env(ABSTRACT_STAGE).odb
read_libraries SS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_spef $build/views/$top.spef
