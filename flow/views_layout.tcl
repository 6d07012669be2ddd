# Hand-off abstract, netlist, parasitics and constraints

source flow/settings.tcl
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final/$top.odb
write_abstract_lef $views_dir/$top.lef
write_verilog -remove_cells $filler_cells $views_dir/$top.v
# Copies take the time of writing, so that make sees them as new
set copies [list $constraints_func $views_dir/$top.sdc]
foreach corner $corners {
    lappend copies $build_dir/final/$top.$corner.spef $views_dir/$top.$corner.spef
}
foreach {source copy} $copies {
    file copy -force $source $copy
    file mtime $copy [clock seconds]
}
puts "Views: wrote the abstract, netlist, parasitics and constraints to $views_dir"
