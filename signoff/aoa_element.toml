include = "signoff/aoa_element.limits.toml"
design = "designs/aoa_element.json"
patience = 3

[files]
synth = "build/aoa_element/synth/aoa_element.v"
def = "build/aoa_element/final/aoa_element.def"
gds = "build/aoa_element/final/aoa_element.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/aoa_element.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoa_element.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aoa_element.capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[power]
mode = "func"

# POWER GOAL
# Release 2.0's goal, which release 3.0 keeps at 16 paths:
# 35% below release 1.1's 19.39 mW, on the same workload, mode and corner.
[[goal]]
figure = "power_mw"
max = 12.5

[[timing.port]]
name = "lane_data*"
modes = ["func"]
output_ns = [0.25, -0.25]
against = "pin"
both_edges = true
driver = "sg13g2_buf_4"
load_ff = 60

[[timing.port]]
name = "lane_frame"
modes = ["func"]
output_ns = [0.25, -0.25]
against = "pin"
both_edges = true
load_ff = 60

[[timing.port]]
name = "fwd_clk"
modes = ["func"]
load_ff = 60

[[timing.port]]
name = "scan_*[3]"
modes = ["func"]
input_ns = [0.5, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.5, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in[3]"
modes = ["shift", "capture"]
input_ns = [0.5, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.5, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.5, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.5, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from lane_clk to core_clk; each is open while its launching clock is low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps release 2.0's pins; from release 3.2 its clock gates take scan_en as test enable and its resets come from the top's reset controller, so nothing inside reads test_mode"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.write_gray", "u_lane_fifo.read_gray"]
reason = "FIFO pointers in Gray code: one bit changes per word, so a pointer is late by a word at worst, never wrong"

[[crossing]]
scheme = "synchroniser"
from = ["u_ddr_output.lane_error"]
reason = "underflow flag, a level held until lane_run falls, read into the element status"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.g_entry[*].word"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, so it has been stable for two lane_clk cycles"

# FAULT OF AN SRAM CLOCK GATE
# Scan capture cannot observe an SRAM gate's enable, since the macro's contents are unknown there;
# the functional tests must.
[[fault]]
patch = "tests/faults/template_gate_stuck_off.patch"
fails = "bench"
