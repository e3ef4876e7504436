include = "signoff/aoa_emulator.limits.toml"
design = "designs/aoa_emulator.json"
patience = 4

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[power]
mode = "func"

[[timing.port]]
name = "scan_*[3]"
modes = ["func"]
input_ns = [0.5, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*[1]"
modes = ["func"]
input_ns = [0.5, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*[2]"
modes = ["func"]
input_ns = [0.5, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.5, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*[3]"
modes = ["shift"]
input_ns = [0.5, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 16.0]
output_ns = [0.0, 16.0]
