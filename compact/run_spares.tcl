# Compact variant spare cell stage

source compact/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
load_stage place

source compact/spares.tcl

save_stage spares
