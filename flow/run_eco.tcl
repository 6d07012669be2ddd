# Timing closure on the routed layout

source flow/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
read_db $build_dir/route/$top.odb
read_tree_constraints
set_wire_estimates

source flow/eco.tcl
