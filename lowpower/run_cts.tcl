# Low-power variant clock tree stage

source lowpower/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
source compact/merger_hold.tcl
source lowpower/port_buffers.tcl
load_stage spares

source lowpower/cts.tcl
# Estimate the wires of the built tree before the repair reads the constraints again, so that the
# port budgets count from the registers' mean clock arrival with those wires
estimate_parasitics -placement
source flow/cts_repair.tcl
keep_port_buffers 1

save_stage cts
