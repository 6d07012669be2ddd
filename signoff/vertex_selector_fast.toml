# Vertex selector sign-off configuration, release 1.4, the fast grade of 1.2L

include = ["signoff/vertex_selector_fast.limits.toml", "signoff/vertex_selector_compact.feeds.toml"]
design = "build/fast/design.json"
patience = 3

[vars]
layout = "build/fast/final/vertex_selector"

[files]
synth = "build/fast/synth/vertex_selector.v"
def = "$layout.def"
gds = "$layout.gds"

# Ports and the pin order of each edge as the released 1.2L layout has them
[frozen]
start = "build/lowpower/final/vertex_selector.def"
keep = ["ports", "pin_order"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vertex_selector_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vertex_selector_fast.shift.sdc"]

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
input_ns = [0.0, 3.564]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 3.564]

[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]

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
input_ns = [0.0, 3.208]
output_ns = [0.0, 3.208]

[[timing.port]]
name = ["track_*"]
modes = ["shift"]
input_ns = [0.0, 3.564]
output_ns = [0.0, 3.564]

[[timing.port]]
name = ["merger_*"]
modes = ["shift"]
input_ns = [0.0, 4.634]
output_ns = [0.0, 4.634]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.snapshot_acknowledge", "u_config_core.acknowledge", "u_config_core.waiting", "u_counters.snapshot_request"]
reason = "request, acknowledge and waiting levels of the configuration and counter handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.holding"]
to = ["u_config_core.pending_set"]
reason = "the configuration set is held stable while the request is outstanding and captured on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_ahb_regs.copies", "u_ahb_regs.hrdata"]
reason = "the counter snapshot is held stable while the request is outstanding and captured on the synchronized request edge, also straight into a read in that cycle"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n"]
reason = "with test_mode at 1 the reset synchronizer passes core_rst_n straight to the core registers, and the tester holds it high through shift and capture"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer"

# Ports that the specification leaves unused or constant
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and never answers with an error"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-addressed, NONSEQ and SEQ start a transfer alike, and no register has bits 31 and 30"

[[allow]]
what = "unread_input"
names = ["cluster0_data[53]", "cluster0_data[54]", "cluster0_data[55]", "cluster0_data[56]", "cluster0_data[57]", "cluster0_data[58]", "cluster0_data[59]", "cluster0_data[60]", "cluster0_data[61]", "cluster0_data[62]", "cluster0_data[63]",
         "cluster1_data[53]", "cluster1_data[54]", "cluster1_data[55]", "cluster1_data[56]", "cluster1_data[57]", "cluster1_data[58]", "cluster1_data[59]", "cluster1_data[60]", "cluster1_data[61]", "cluster1_data[62]", "cluster1_data[63]"]
reason = "bits 63 to 53 of a cluster word are zero and ignored by the block"
