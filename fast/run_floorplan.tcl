# Fast grade floorplan stage

source fast/settings.tcl
source flow/setup.tcl

read_verilog $synth_dir/$top.v
link_design $top
read_flow_constraints
set_wire_estimates

source flow/floorplan.tcl
source flow/macros.tcl
source compact/corner_strip.tcl
source compact/pins.tcl
source flow/scan_swap.tcl
source flow/pdn.tcl

save_stage floorplan
