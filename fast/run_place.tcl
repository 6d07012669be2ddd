# Fast grade placement stage

source fast/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
source fast/sram_latency.tcl
load_stage floorplan
apply_sram_latencies

source fast/row_orients.tcl
source compact/bitslice.tcl
source flow/global_place.tcl
source flow/scan_stitch.tcl
source flow/repair.tcl
source flow/checks.tcl

save_stage place
