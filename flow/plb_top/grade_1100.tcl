# CONSTRAINTS
set sdc constraints/plb_top_1100.sdc
set mode_sdcs {func constraints/plb_top_1100.sdc shift constraints/plb_top_1100_shift.sdc}

# REPAIR
# The ECO loads ring_release_q with 4 + D less the survivor count and kept_q
# with res_valid and res_any. Timed at 909 ps on release 1.3's layouts, the
# ECO took 131.7 ps of slack at ring_release_q and 174.9 ps at kept_q (run
# record *Speed grade 1.1 GHz*), so the base keeps that much beyond the SDC's
# 30 ps of uncertainty at both, in placement and repair.
set capture_margins {
  {u_dispatcher.ring_slots*/CLK u_dispatcher.u_bounds_*.u_macro/clk} 90
  {u_loader.ld_tready_q*/CLK} 80
  {u_dispatcher.ring_release_q*/CLK} 165
  {u_compactor.kept_q*/CLK} 205
}

# REPAIR OPTIONS
# At 909 ps the repairs stopped short at the default effort, on the
# box test, the load stream and the capture margins above, and taking back
# every step where some end stayed short left the rest unrepaired as well.
# High effort, with the ends in reach closed, met every margin (run record
# *Speed grade 1.1 GHz*).
set repair_options_hook tools/repair_options.tcl
set repair_effort high
set close_reachable 1

# ECO REVISION
# The ECO's stages build in a folder of their own. There the allowance that
# the base kept at ring_release_q and kept_q is what the ECO spends, so both
# take the SDC's uncertainty alone, and repair runs at its default effort,
# which rebuilds less logic against the ECO's cell budget. Its setup repair
# runs without hold checks, which the base's scan paths miss by up to 13 ps on
# global routes alone, and hold is repaired after it.
if {[file tail $build] eq "plb_top_eco"} {
  set capture_margins {
    {u_dispatcher.ring_slots*/CLK u_dispatcher.u_bounds_*.u_macro/clk} 90
    {u_loader.ld_tready_q*/CLK} 80
  }
  unset repair_effort
  set eco_setup_without_hold 1
}
