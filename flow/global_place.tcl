source flow/common.tcl
source flow/scan.tcl
load_stage $build/3_pdn.odb

# FIRST PLACEMENT
# A quick placement gives the flops the places by which the chains are ordered.
global_placement -density $place_density

# SCAN CHAINS
scan_stitch $scan_chains $scan_band $scan_avoid_tail $build/scan_chains.txt

# TIMING-DRIVEN PLACEMENT
# A level may pass the placer options of its own (place_timing_options).
if {![info exists place_timing_options]} { set place_timing_options {} }
global_placement -timing_driven -incremental -density $place_density {*}$place_timing_options

# SPARE CELLS
if {[info exists spare_groups]} {
  source flow/spares.tcl
  place_spares $spare_groups $spare_radius $spare_anchors $macro_halo
}

save_stage 4_global_place
write_verilog $build/4_global_place.v
