# Compact variant placement stage

source compact/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
load_stage floorplan

source compact/bitslice.tcl
source flow/global_place.tcl
source flow/scan_stitch.tcl
source flow/repair.tcl
source flow/checks.tcl

save_stage place
