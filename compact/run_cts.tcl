# Compact variant clock tree stage

source compact/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
load_stage spares

source flow/cts.tcl
source flow/cts_repair.tcl

save_stage cts
