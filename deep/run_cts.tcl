# Deep-ring derivative clock tree stage

source deep/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
source compact/merger_hold.tcl
source lowpower/port_buffers.tcl
source deep/sram_clocks.tcl
load_stage spares

# Build the register tree of 1.2L without the SRAMs, then clock each SRAM at its planned offset
detach_sram_clocks
source lowpower/cts.tcl
estimate_parasitics -placement
attach_sram_clocks

# Estimate the wires of the built tree before the repair reads the constraints again, so that the
# port budgets count from the registers' mean clock arrival with those wires
estimate_parasitics -placement
source flow/cts_repair.tcl
keep_port_buffers 1
report_sram_clocks

save_stage cts
