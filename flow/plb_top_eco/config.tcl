# NEW FLOPS
# Register, the register whose clock leaf it joins, and the flop that it
# follows in its scan chain. A name without an index stands for every bit.
# A new register that is not listed joins the nearest leaf of its own clock
# gate and goes ahead of the nearest flop of the same clock.
set eco_flops {
  {u_compactor.result_dropped_q[0] u_compactor.res_valid_q u_compactor.res_any_q[0]}
  {u_compactor.result_dropped_q[1] u_compactor.res_valid_q u_compactor.res_valid_q[1]}
  {u_compactor.result_dropped_q[2] u_compactor.res_valid_q u_compactor.res_valid_q[0]}
  {u_regs.dropped u_regs.load_error u_regs.load_error}
}

# REPAIR
set eco_repair_budget 50          ;# cells that timing repair may add, from the cell budget of the design plan
