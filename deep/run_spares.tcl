# Deep-ring derivative spare cell stage

source deep/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
load_stage place

source compact/spares.tcl

save_stage spares
