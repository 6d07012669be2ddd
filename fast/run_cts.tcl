# Fast grade clock tree stage

source fast/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
source compact/merger_hold.tcl
source lowpower/port_buffers.tcl
source deep/sram_clocks.tcl
load_stage spares

# Build the register tree of 1.2L without the SRAMs, then clock each SRAM at its planned offset
# The tree of 1.2L has no bound on skew, because with one the builder balanced the SRAM clock pins
# with the registers. With the SRAMs off the tree the bound of 1.x serves again: unbounded, the
# register skew of the first 1.3 layout was 0.346 ns at slow against the target of 0.30 ns.
rename clock_tree_synthesis unbounded_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    set ::tree_options {}
    run_hook clock_tree
    unbounded_clock_tree_synthesis {*}$args {*}$::tree_options
}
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
