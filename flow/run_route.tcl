# Detailed routing stage

source flow/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
read_db $build_dir/groute/$top.odb
read_tree_constraints
set_wire_estimates

source flow/detail_route.tcl

save_stage route
