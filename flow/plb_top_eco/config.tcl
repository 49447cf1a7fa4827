# NEW FLOPS
# Register, the register whose clock leaf it joins, and the flop that it
# follows in its scan chain. A name without an index stands for every bit.
# The ECO's only new flop is the register file's DROPPED flag, on pclk. It
# goes ahead of LOAD_ERROR, beside it, so that its scan output runs a few
# microns; after LOAD_ERROR it would drive the 200 um scan wire to the next
# flop of chain 8 unbuffered. In the base's clock-aware scan order the flop
# ahead of LOAD_ERROR is ERROR_CAUSE bit 0, on the same leaf.
# A new register that is not listed joins the nearest leaf of its own clock
# gate and goes ahead of the nearest flop of the same clock.
set eco_flops {
  {u_regs.dropped u_regs.load_error u_regs.error_cause[0]}
}

# REPAIR
set eco_repair_budget 450         ;# cells that timing repair may add, a little over what the committed patch takes
