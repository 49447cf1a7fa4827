set top plb_lane
set macros {fakeram_256x64}
set sdc constraints/plb_lane.sdc
set threads 4
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# FLOORPLAN
set utilization 54.0              ;# own cells and macros over the core, in percent
set core_width 115.830            ;# fixed at RTL freeze, derived in the design plan (section RTL freeze)
set core_height 77.220
set aspect 1.5                    ;# width over height
set core_margin 0.54
set macro_halo 2.0
set tap_distance 25.0
set tap_row_min 14.0              ;# shorter rows beside a macro get no tap, so none are kept
set macro_channel 20.0            ;# two halos and a tapped row, with 2 um to spare

# PINS
# Ports, edge, and the stretch of that edge as fractions from its west or south end
set pin_regions {
  {bus_*                                  top 0.02 0.58}
  {{clk rst_n scan_en scan_in* scan_out*} top 0.60 0.72}
  {{jq_* res_*}                           top 0.74 0.98}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set supply_pin_layer M6
# Layer, width, spacing, pitch, offset
set straps {
  {M5 0.12 0.072 5.4 0.30}
  {M6 0.288 0.096 5.4 0.513}
}
set strap_cut_pitch {M5 {} M6 {}}   ;# via options onto each strap layer, such as {-cut_pitch 0.078} where the deck needs it
# Macro cells, their supply pin layer and the strap layer that joins them
set macro_connects {
  {fakeram_256x64 M4 M5}
}

# SCAN
# Each chain: scan input, scan output, clock port, and the block chains it passes first (none here)
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
}
set scan_enable scan_en
set scan_band 5.4                 ;# height of a band of the snake that orders the flops
set scan_avoid_tail *.meta*       ;# first stages of synchronizers

# PLACEMENT
set place_density 0.62
set min_layer M2
set max_layer M6
set clock_min_layer M4

# SPARE CELLS
# Groups of spare cells for fixes in metal alone (design plan, section Spare cells)
set spare_groups 11               ;# at least, about 1% of the placed cells
set spare_radius 40.0             ;# um from every register to a group centre, Manhattan
set spare_limit 50.0              ;# um, the rule that the final layout is checked against
set spare_anchors {}              ;# instance patterns whose registers get a group at their centroid

# REPAIR
set setup_margin 10
set slvt_share_max 32.0           ;# percent of the cells
set tie_separation 5.0
set corners {SS TT FF}

# CLOCK TREE
set repair_corners {SS FF}
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_leaf_pattern BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 30
set macro_clock_pin clk
set hold_margin 5                 ;# the routed layout lost under 3 ps of hold against the tree stage's repair
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# GLOBAL ROUTE
set route_adjustment 0.25         ;# share of each layer's tracks kept back from the global route
set route_layer_adjustments {}    ;# {layer share} pairs that differ from it

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# FINAL REPORT
set report_corners {SS TT FF}
set mode_sdcs {func constraints/plb_lane.sdc shift constraints/plb_lane_shift.sdc}
