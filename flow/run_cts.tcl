# Clock tree stage

source flow/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
load_stage place

source flow/cts.tcl
source flow/cts_repair.tcl

save_stage cts
