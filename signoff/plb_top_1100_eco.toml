include = ["signoff/plb_top_1100.limits.toml", "signoff/plb_top_1100_eco.frozen.toml"]
name = "plb_top_1100_eco"
design = "$eco_source/design.json"

# The grade's ECO revision takes the ECO's patches and then the metal
# revision's, on a copy of the sources. The ECO's fill stage lists the new
# flops and the removed cells under frozen.except, and
# plb_top_1100_eco.frozen.toml is the committed copy.
[vars]
eco_source = "build/grade_1100/metal/src"
eco_build = "build/plb_top_1100_eco"
base_build = "build/plb_top_1100"

[files]
synth = "$eco_build/synth/plb_top.v"
def = "$eco_build/e7_fill.def"
gds = "$eco_build/plb_top.gds"

# The ECO changes the routed base top. Lanes, macros, ports, pins and the clock
# tree stay, and no cell of the base top moves.
[frozen]
start = "$base_build/11_repair.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the new flops are the ECO's registers, each on an existing clock leaf, and the removed cells are the gates that the changed cones left without a load"

[[mode]]
name = "func"
sdc = ["constraints/plb_top_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plb_top_1100_shift.sdc"]

# Scan ports in both modes, and the functional budgets again for shift mode,
# where the SDC keeps every port delay and only slows clk to the shift period.
# Chains 0 to 7 shift on clk and chain 8 on pclk.
[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "lst_*"
modes = ["shift"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# The build's copy of the kit's LEF, with the M4 obstruction over the whole cell.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lef = "build/plb_top_1100/macros/fakeregfile_128x64.lef"

# The lane partition, hardened and placed four times.
[[macro]]
name = "plb_lane"
lef = "build/plb_lane_1100/views/plb_lane.lef"
gds = "build/plb_lane_1100/plb_lane.gds"
lib = { slow = "build/plb_lane_1100/views/plb_lane_SS.lib", typical = "build/plb_lane_1100/views/plb_lane_TT.lib", fast = "build/plb_lane_1100/views/plb_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into nine chains after global placement"

# Resets assert asynchronously and leave through their own synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are outside pins, synchronized by plb_reset_sync"

# In shift mode test_mode takes both resets past their synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds the resets still while it shifts"

# Single-bit events and levels between clk and pclk, each through a plb_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.build_busy", "u_control.credits_loaded", "u_control.done_toggle", "u_regs.start_toggle"]
reason = "the START and done toggles and the busy and credits-loaded levels each cross through a two-flop plb_sync"

# Each synchronized reset is brought into the other clock's domain too.
[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stages[1]", "u_core_reset_sync.stages[1]"]
reason = "the clk reset reaches plb_regs and the pclk reset reaches plb_control through a plb_sync each"

# Configuration words, written over APB and still when START is given, are
# taken into the core when the synchronized START toggle arrives.
[[crossing]]
scheme = "qualified"
from = ["u_regs.grid", "u_regs.held_grid_x", "u_regs.held_grid_y", "u_regs.held_columns", "u_regs.box_x", "u_regs.box_y", "u_regs.box_z", "u_regs.held_rlist_squared", "u_regs.credits"]
to = ["u_control.cfg_*"]
reason = "loaded on start, which follows the start toggle's synchronizer; the words settle two cycles before the toggle moves"

# Build results, held in the core once the build ends, are taken into the
# registers when the synchronized done toggle arrives. The ECO revision's
# DROPPED flag is set from the held empty count in the same way.
[[crossing]]
scheme = "qualified"
from = ["u_control.held_*"]
to = ["u_regs.stat_*", "u_regs.error_cause", "u_regs.load_error", "u_regs.dropped"]
reason = "loaded on done_event, which follows the done toggle's synchronizer; the held words stay still until the next START"

# At most 250 top cells added or moved by the ECO, against the base revision's
# routed top.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
