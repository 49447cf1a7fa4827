kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "crd_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "lst_*"
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2
fakeram_256x128 = 3.5
fakeram7_64x256 = 3.0
fakeregfile_128x64 = 1.6

# 90% of the peak at TESTERS = 8, which is 2 cluster pairs a cycle
[[goal]]
figure = "bench_cluster_pairs_per_kcycle"
min = 1800

# Outline fixed at RTL freeze: 377.14 x 189.27 um, the lane block included
[[goal]]
figure = "die_area_um2"
max = 71381
