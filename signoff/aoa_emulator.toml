include = "signoff/aoa_emulator.limits.toml"
design = "designs/aoa_emulator.json"
patience = 4
# In the test modes the tester drives cfg_clk in phase with core_clk, as the clock block does in
# function by dividing core_clk.
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/aoa_emulator/synth/aoa_emulator.v"
def = "build/aoa_emulator/final/aoa_emulator.def"
gds = "build/aoa_emulator/final/aoa_emulator.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "aoa_element"
lef = "build/aoa_element/views/aoa_element.lef"
gds = "build/aoa_element/final/aoa_element.gds"
lib = { slow = "build/aoa_element/views/aoa_element_slow.lib", typical = "build/aoa_element/views/aoa_element_typ.lib", fast = "build/aoa_element/views/aoa_element_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/aoa_emulator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoa_emulator.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aoa_emulator.capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[power]
mode = "func"

# POWER GOAL
# Release 2.0's goal, which release 3.0 keeps at 16 paths:
# 35% below release 1.1's 92.45 mW for the top with its four partitions, each counted at its own
# run, on the same workload, mode and corner.
[[goal]]
figure = "power_mw"
max = 60.0

[[timing.port]]
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.5, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.5, 8.0]

[[timing.port]]
name = "lane_rst_n"
modes = ["shift", "capture"]
input_ns = [0.5, 12.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.5, 8.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.5, 16.0]
output_ns = [0.0, 16.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "every access is a 32-bit word, so the byte address bits are not decoded, and the protection bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes to another clock: core_clk to lane_clk and to cfg_clk at the top, lane_clk to core_clk in each partition; each is open while its launching clock is low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.lane_request", "u_lanes.lane_run", "u_element*.lane_error"]
reason = "levels held for many cycles: the run request into lane_clk, the lanes' run state and each element's underflow flag back into core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "raw reset pins into the reset controller's synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "lane_rst_n"]
modes = ["capture"]
reason = "in capture test_mode bypasses the reset synchronizers, so each reset pin reaches its domain's registers directly; the test procedure holds every reset high through shift and capture"

# DECKS
[decks]
extra_rules = false

# FAULTS OF RELEASE 1.1'S CHANGE
# Each plants one wrong version of the frame-count restart or of INFO's revision field into the RTL.
[[fault]]
patch = "tests/faults/restart_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_at_stop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_from_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_from_one_after_run.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_on_run_level.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_unchanged.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_wrong_bits.patch"
fails = "bench"

# FAULT OF AN SRAM CLOCK GATE
# Scan capture cannot observe an SRAM gate's enable, since the macro's contents are unknown there;
# the functional tests must.
[[fault]]
patch = "tests/faults/state_gate_stuck_off.patch"
fails = "bench"
