create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 450 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 350 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]

# RESET
# Bounded as the top's resets are, with no input delay.
set_max_delay -ignore_clock_latency 1000 -from [get_ports reset_in]
# Its hold check has no edge to refer to.
set_false_path -hold -from [get_ports reset_in]

# FAULTS
# The bound reaches r2 but not r3, which split_in also feeds. late_in has
# neither an input delay nor a bound. Both endpoints keep a clocked path from
# other inputs, so no endpoint is unconstrained.
set_max_delay -ignore_clock_latency 1000 -from [get_ports split_in] -to [get_pins r2/D]
