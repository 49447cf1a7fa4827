# Runs in OpenROAD itself, on a DEF that the layout tool writes.
foreach lef $env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. They take the platform's
# via values, which set_layer_rc reads in kilohms.
set values [open $env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $values] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $values

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
