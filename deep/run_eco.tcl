# Deep-ring derivative timing closure on the routed layout

source deep/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
source compact/merger_hold.tcl
source lowpower/port_buffers.tcl
read_db $build_dir/route/$top.odb
# Extract the routed wires before the constraints are read, so that the port budgets count from
# the registers' mean clock arrival on extracted wires, as sign-off counts it
set_wire_estimates
read_extracted_parasitics $build_dir/route
read_tree_constraints

keep_port_buffers 0
source deep/sram_clocks.tcl
tune_clocks

# Route the closure's changes with the spare inputs kept reachable, as 1.4 does
# On the layout with the frame control repair the closure routed a net over one spare input of group
# g52 (deep-check-spares).
source fast/spare_keepouts.tcl
source flow/eco.tcl
keep_port_buffers 0
