include = "signoff/plb_lane_1100.limits.toml"
design = "designs/plb_lane_1100.json"

[files]
synth = "build/plb_lane_1100/synth/plb_lane.v"
def = "build/plb_lane_1100/10_fill.def"
gds = "build/plb_lane_1100/plb_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/plb_lane_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plb_lane_1100_shift.sdc"]

# The lane's own port budgets, the same in both modes: every port has a register
# on both sides, and the top takes 620 ps of the 909 ps cycle for its channel
# wires (design plan, section Speed grade 1.1 GHz).
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bus_*"
input_ns = [0.0, 0.62]

[[timing.port]]
name = "jq_*"
input_ns = [0.0, 0.62]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.62]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.62]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.62]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.62]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# The top's memories, for the top-level testbench that also runs the lane.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[allow]]
what = "unread_input"
names = ["bus_data[316]", "bus_data[317]", "bus_data[318]", "bus_data[319]"]
reason = "the lane bus keeps its planned 320 bits, and its top four bits are tied low where the top drives them and carry nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into two chains after global placement"
