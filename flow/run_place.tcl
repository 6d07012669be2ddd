# Placement stage

source flow/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
load_stage floorplan

source flow/bitslice.tcl
source flow/global_place.tcl
source flow/scan_stitch.tcl
source flow/repair.tcl
source flow/checks.tcl

save_stage place
