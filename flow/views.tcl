# Hand-off timing view of one mode and corner

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Only this corner is loaded, so that no other corner's delays reach the view
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build_dir/final/$top.odb

# Read the mode's constraints without the driving cells, which some timers count into every arc of a view
set constraints constraints/$top.$mode.sdc
set source [open $constraints]
set copy [file tempfile stripped .sdc]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell} $line]} {
        incr dropped
    } else {
        puts $copy $line
    }
}
close $source
close $copy
puts "Views: read $constraints without $dropped set_driving_cell lines"
set ::clock_tree_built 1
read_sdc $stripped
file delete $stripped
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$top.$corner.spef

set view $views_dir/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $view
puts "Views: wrote $view"
