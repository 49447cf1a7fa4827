# NEW FLOPS
# Register, the register whose clock leaf it joins, and the flop that it
# follows in its scan chain. A name without an index stands for every bit.
# The compactor's new bits follow flops of chains 0, 2 and 3 close to the
# input registers, which keeps the clk chains within one flop of each other.
# A new register that is not listed joins the nearest leaf of its own clock
# gate and goes ahead of the nearest flop of the same clock.
set eco_flops {
  {u_compactor.result_dropped_q[0] u_compactor.res_valid_q u_dispatcher.bus_box_q[75]}
  {u_compactor.result_dropped_q[1] u_compactor.res_valid_q u_compactor.res_valid_q[1]}
  {u_compactor.result_dropped_q[2] u_compactor.res_valid_q u_compactor.lane_pointer[1]}
  {u_regs.dropped u_regs.load_error u_regs.load_error}
}

# REPAIR
set eco_repair_budget 450         ;# cells that timing repair may add, a little over what the committed patch takes
