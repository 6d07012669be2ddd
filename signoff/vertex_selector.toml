# Vertex selector sign-off configuration

include = "signoff/vertex_selector.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/vertex_selector/synth/vertex_selector.v"
def = "build/vertex_selector/place/vertex_selector.def"
gds = "build/vertex_selector/final/vertex_selector.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vertex_selector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vertex_selector.shift.sdc"]

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# Ports that the limits leave without a budget
[[timing.port]]
name = ["fabric_rst_n"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
modes = ["func"]
input_ns = [0.0, 4.16]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 4.16]

[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["cluster0_*", "cluster1_*"]
modes = ["shift"]
input_ns = [0.0, 3.74]
output_ns = [0.0, 3.74]

[[timing.port]]
name = ["track_*"]
modes = ["shift"]
input_ns = [0.0, 4.16]
output_ns = [0.0, 4.16]

[[timing.port]]
name = ["merger_*"]
modes = ["shift"]
input_ns = [0.0, 5.41]
output_ns = [0.0, 5.41]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
