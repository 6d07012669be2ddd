# Compact variant global routing stage

source compact/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
read_def $build_dir/cts/$top.def
read_tree_constraints
set_wire_estimates

source flow/global_route.tcl

save_stage groute
