source flow/common.tcl
set corner $env(VIEW_CORNER)

# The kit's extraction rules hold a single model, so the files of the three
# corners carry the same resistance and capacitance.
read_db $build/$env(ABSTRACT_STAGE).odb
read_libraries $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

file mkdir $build/views
write_spef $build/views/${top}_$corner.spef
