# Fast grade global routing stage

source fast/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
source compact/merger_hold.tcl
source lowpower/port_buffers.tcl
read_def $build_dir/cts/$top.def
# Estimate the wires before the constraints are read, so that the port budgets count from the
# registers' mean clock arrival with the tree's wires, as sign-off counts it with the extracted ones
set_wire_estimates
estimate_parasitics -placement
read_tree_constraints
keep_port_buffers 1

source fast/global_route.tcl

save_stage groute
