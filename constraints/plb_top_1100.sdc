if {![info exists mode]} {
  set mode func
}

# CLOCKS
# The 1.1 GHz grade runs the core clock at 909 ps; the port delays stay in
# picoseconds, as the integrator's and the force pipelines' registers have not moved.
set clk_func_period 909
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period $clk_func_period
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode holds the scan enable high, so every flop loads from its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode also holds test mode high, which takes the resets past their synchronizers.
  set_case_analysis 1 [get_ports test_mode]
} elseif {![info exists scan_free]} {
  # Functional mode holds the scan enable low. The layout's own run leaves it free, so that hold repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode holds test mode low, so the resets leave through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The timing views are written without a driving cell, because the model would count its delay into every arc.
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Every macro has a typical view only, so its arcs take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# LOAD STREAM
set_input_delay {*}$core -max 450 [get_ports {ld_tdata* ld_tkeep* ld_tuser* ld_tlast ld_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {ld_tdata* ld_tkeep* ld_tuser* ld_tlast ld_tvalid}]
set_output_delay {*}$core -max 450 [get_ports ld_tready]
set_output_delay {*}$core -min 0 [get_ports ld_tready]

# LIST AND CREDITS
set_output_delay {*}$core -max 350 [get_ports lst_*]
set_output_delay {*}$core -min 0 [get_ports lst_*]
set_input_delay {*}$core -max 350 [get_ports crd_return]
set_input_delay {*}$core -min 0 [get_ports crd_return]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max 450 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
if {![info exists scan_free]} {
  set_input_delay {*}$apb -max 4000 -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_en test_mode}]
} else {
  # The layout's own run leaves the scan controls free so that hold repair sees
  # the shift paths. They only switch with both clocks at the shift period, so
  # their setup is bounded by that period and not by the core clock.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}]
}

# RESETS
# Both resets assert asynchronously and leave through their own synchronizers, so
# their paths are bounded to one period of their clock rather than timed to an edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The hold check of an asynchronous reset has no edge to refer to.
set_false_path -hold -from [get_ports rst_n]
# The APB reset is bounded alike, to one pclk period.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
# Its hold check has no edge to refer to either.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# Every path between clk and pclk ends in a two-flop synchronizer or in a register
# loaded behind one. Its delay is bounded to one clk period, which keeps the skew
# between the bits of a held word well inside the synchronizer's two cycles.
set_max_delay -ignore_clock_latency $clk_func_period -from [get_clocks pclk] -to [get_clocks clk]
# The same bound holds from clk to pclk.
set_max_delay -ignore_clock_latency $clk_func_period -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the two clocks has no fixed phase to refer to.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Nor from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
