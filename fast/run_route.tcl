# Fast grade detailed routing stage

source fast/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
read_db $build_dir/groute/$top.odb
set_wire_estimates
estimate_parasitics -placement
read_tree_constraints

source compact/detail_route.tcl

save_stage route
