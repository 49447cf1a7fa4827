# Reads the top with its four lane copies from the sign-off runs' final
# netlists and extracted wires, at one corner. The lane is linked from its
# netlist, so its timing view is not read.
proc read_levels {platform corner top_out lane_out check} {
  set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}
  set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}

  # LIBRARIES
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # NETLISTS AND WIRES
  read_verilog $lane_out/layout/final.v
  read_verilog $top_out/layout/final.v
  link_design plb_top
  foreach lane $lanes {
    if {[llength [get_cells $lane/*]] == 0} {
      error "$check: $lane is not linked to the lane's netlist"
    }
  }
  read_spef $top_out/parasitics/$corner.spef
  foreach lane $lanes {
    read_spef -path $lane $lane_out/parasitics/$corner.spef
  }
  return $lanes
}
