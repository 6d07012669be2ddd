# Hand-off timing view of one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Only this corner is loaded, so that no other corner's delays reach the view
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build_dir/final/$top.odb

# The functional constraints without the driving cells, which would count into every arc of the view
set constraints $build_dir/final/$top.$corner.view.sdc
set source [open $constraints_func]
set copy [open $constraints w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$top.$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
puts "Views: wrote $views_dir/${top}_$corner.lib"
