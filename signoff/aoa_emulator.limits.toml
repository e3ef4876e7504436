kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fwd_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]
optional = true

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "lane*_data*"
modes = ["func"]
output_ns = [0.25, -0.25]
against = "pin"
both_edges = true
load_ff = 60

[[timing.port]]
name = "lane*_frame"
modes = ["func"]
output_ns = [0.25, -0.25]
against = "pin"
both_edges = true
load_ff = 60

[[timing.port]]
name = "fwd_clk*"
modes = ["func"]
load_ff = 60

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["capture"]
driver = "sg13g2_buf_4"
load_ff = 20
optional = true

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_frame_lane_cycles"
min = 256
max = 256

[[goal]]
figure = "bench_commit_lane_cycles"
max = 768

[[goal]]
figure = "die_area_um2"
max = 11450000
