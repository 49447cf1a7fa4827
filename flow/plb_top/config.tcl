set top plb_top
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}
set blocks {plb_lane}
set sdc constraints/plb_top.sdc
set threads 4
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
# The register file's M4 obstruction stops 0.1 um short of its pin edge, and the
# router leaves over a thousand spacing faults in that gap. The build's copy of
# its LEF closes the gap, as the kit's other memories have it.
set macro_lef_copies {fakeregfile_128x64}

# FLOORPLAN
set utilization 52.0              ;# own cells and macros over the core less the lanes, in percent
set core_width 376.056            ;# fixed at RTL freeze, derived in the design plan (section RTL freeze)
set core_height 188.190
set aspect 2.0                    ;# width over height
set core_margin 0.54
set macro_halo 2.0
set tap_distance 25.0
set tap_row_min 14.0              ;# shorter rows beside a macro get no tap, so none are kept
set lane_channel 12.0             ;# between the lane rows and between the lane columns

# STRIPS
# Each strip holds two memory columns whose pins face each other across a field:
# the loader, sorter and lane-bus driver in the west, the dispatcher, compactor
# and loop registers in the east. The west width sets where the lane block
# stands, and the east strip takes the rest, because its eight macros and the
# loop logic need more room than the west's four.
set west_field 20.0               ;# two halos and a tapped row, with 2 um to spare

# PINS
# Ports, edge, and the stretch of that edge as fractions from its west or south
# end. The stream and list pins face the gaps of the memory columns at the west
# and east edges. Clock, reset and test controls stand below the vertical channel,
# where the clock root climbs between the lane columns, and APB below the east
# strip, where its register file lies.
set pin_regions {
  {ld_*                                              left   0.50 0.74}
  {{lst_* crd_*}                                     right  0.28 0.44}
  {{clk rst_n scan_en test_mode scan_in* scan_out*} bottom 0.42 0.52}
  {{pclk presetn apb_*}                             bottom 0.80 0.98}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
# The M7 straps run over the lanes and join their M6 supply pins.
set supply_pin_layer M7
# Layer, width, spacing, pitch, offset
set straps {
  {M5 0.12 0.072 5.4 0.30}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.192 10.8 2.0}
}
set strap_cut_pitch {M5 {} M6 {} M7 {-cut_pitch 0.078}}  ;# pdngen's own vias onto M7 break the V6 spacing rule
# Macro cells, their supply pin layer and the strap layer that joins them
set macro_connects {
  {{fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} M4 M5}
  {plb_lane M6 M7}
}

# SCAN
# Each chain: scan input, scan output, clock port, and the block chains it passes first
set scan_chains {
  {scan_in[0] scan_out[0] clk {{u_lane_0 scan_in[0] scan_out[0]}}}
  {scan_in[1] scan_out[1] clk {{u_lane_0 scan_in[1] scan_out[1]}}}
  {scan_in[2] scan_out[2] clk {{u_lane_1 scan_in[0] scan_out[0]}}}
  {scan_in[3] scan_out[3] clk {{u_lane_1 scan_in[1] scan_out[1]}}}
  {scan_in[4] scan_out[4] clk {{u_lane_2 scan_in[0] scan_out[0]}}}
  {scan_in[5] scan_out[5] clk {{u_lane_2 scan_in[1] scan_out[1]}}}
  {scan_in[6] scan_out[6] clk {{u_lane_3 scan_in[0] scan_out[0]}}}
  {scan_in[7] scan_out[7] clk {{u_lane_3 scan_in[1] scan_out[1]}}}
  {scan_in[8] scan_out[8] pclk}
}
set scan_enable scan_en
set scan_band 5.4                 ;# height of a band of the snake that orders the flops
set scan_avoid_tail *.meta*       ;# first stages of synchronizers
# Once the tree stands, the chains are ordered again leaf by leaf (the first
# order, by location alone, put 1,634 hold buffers on scan inputs between
# clock-gate branches; run record *Top area recovery*). A hop to a leaf clocked
# later than the last one costs this many microns of scan wire per picosecond,
# beyond a few picoseconds that the flop's own clock-to-output covers.
set scan_order_script flow/plb_top/scan_order.tcl
set scan_order_skew_price 10.0    ;# um per ps
set scan_order_skew_free 5.0      ;# ps

# PLACEMENT
set place_density 0.60
# The timing-driven placement buffers and sizes while its cells are still
# spread (overflow 0.3 and 0.18), and the buffers of those passes stayed: 11,981
# at the end of placement, 7,504 at sign-off, most on paths with over 200 ps of
# slack. The placer leaves the netlist alone, and repair buffers the legal
# placement.
set place_timing_options {-keep_resize_below_overflow 0}
set min_layer M2
set max_layer M7
set clock_min_layer M4

# SPARE CELLS
# Groups of spare cells for fixes in metal alone (design plan, section Spare
# cells). The register file takes a group of its own, because a fix of its
# status bits needs a spare flop on pclk there.
set spare_groups 30               ;# at least, about 1% of the placed cells
set spare_radius 40.0             ;# um from every register to a group centre, Manhattan
set spare_limit 50.0              ;# um, the rule that the final layout is checked against
set spare_anchors {u_regs.*}      ;# instance patterns whose registers get a group at their centroid

# REPAIR
set setup_margin 10
# The list loop keeps the ECO's 60 ps on top of the SDC's 30 ps of setup
# uncertainty, at S and at the bounds macros that the advance addresses, and
# so does the ring release register, which the ECO loads with 4 + D less the
# survivor count. Without it the ECO on base 1.3 ended 50.5 ps short there,
# with its register clocked 60 ps before the box test's.
# The loader's ready register takes ld_tvalid after the port's 450 ps and the
# core's START, whose register lies mid-die: on base 1.3's netlist placement
# left the gate that joins them there, and repair ended 104 ps short. It keeps
# 50 ps more in placement and repair.
set capture_margins {
  {u_dispatcher.ring_slots*/CLK u_dispatcher.u_bounds_*.u_macro/clk} 90
  {u_loader.ld_tready_q*/CLK} 80
  {u_dispatcher.ring_release_q*/CLK} 90
}
set slvt_share_max 32.0           ;# percent of the cells
set tie_separation 5.0
set corners {SS TT FF}

# CLOCK TREE
# The tree reaches the top's registers, the SRAM clock pins by their nearest
# leaf, and the four lane clock pins, which it balances by the lane views' own
# clock latency.
set repair_corners {SS FF}
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_leaf_pattern BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 30
set macro_clock_pin {clk rclk wclk}
set sram_clock_buffer BUFx4_ASAP7_75t_L  ;# each SRAM clock pin takes 25 fF
# Every SRAM is clocked no later than the registers that write it (cts.tcl).
# On a leaf behind its own buffer the ring was clocked 28 to 74 ps after its
# writers, and the exclusion memory and the column table about 20 ps after.
set sram_clock_by_writers 1
set hold_margin 5                 ;# the routed layout lost under 3 ps of hold against the tree stage's repair
# Hold repair pads only the ends that miss the margin: padding the ends that
# met it took 2,385 buffers for 161 ends short by 0.1 ps after global routing.
set hold_repair_options {-hold_missed_only}
# The last repair stage removes the hold buffers that the extracted wires show
# to be in excess, where every repair corner keeps the margin and this guard
# without them (flow/plb_top/final_repair.tcl, section HOLD RECOVERY).
set hold_recovery_guard 5         ;# ps
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
# Repair hung registers on ports past their buffers (ld_tvalid after the tree,
# ld_tdata[133] and [134] in setup repair, both short of hold), so repair is
# kept off the port nets from the port buffers on.
set fixed_port_nets 1

# GLOBAL ROUTE
# The horizontal channel between the lane rows carries the lane buses on M2, M4
# and M6 alone, and a quarter held back there overflowed it. The rest of the top
# uses under a fifth of its tracks.
set route_adjustment 0.10         ;# share of each layer's tracks kept back from the global route
set route_layer_adjustments {}    ;# {layer share} pairs that differ from it

# EXTRACTION
# Repair and reports on routed wires take OpenROAD's extraction, as sign-off
# does (common.tcl, extract_wires). With the layout tool's own, the flow read
# the worst hold path at FF 7 ps better than sign-off.
set rcx_extraction 1

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# FINAL REPORT
set report_corners {SS TT FF}
set mode_sdcs {func constraints/plb_top.sdc shift constraints/plb_top_shift.sdc}
