if {![info exists mode]} {
  set mode func
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode holds the scan enable high, so every flop loads from its scan input.
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists scan_free]} {
  # Functional mode holds the scan enable low. The layout's own run leaves it free, so that hold repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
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
# The coordinate-copy macros have a typical view only, so their arcs take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LANE BUS AND J ISSUE
# Every lane port has a register on both sides of the boundary. Timed at 909 ps
# on release 1.3's layouts, the top's part (its register, the repeated channel
# wire and the wire to the lane's pin buffer) took up to 583.5 ps and the
# lane's part up to 246.4 ps. The 79 ps left are shared about evenly: the top
# gets 620 ps and the lane the other 289 ps.
set lane_inputs [get_ports {rst_n bus_* jq_*}]
set_input_delay {*}$outside -max 620 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# RESULTS
set lane_outputs [get_ports res_*]
set_output_delay {*}$outside -max 620 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 620 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 620 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {[info exists scan_free]} {
  # The layout's own run leaves the scan enable free so that hold repair sees
  # the shift paths. It only switches with the clock at the shift period, so its
  # setup is bounded by that period and not by the core clock.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
}
