# Outline, rows and tracks

# Snap the core to whole sites and rows
set core_sites [expr {round($core_width / $site_width)}]
set core_rows [expr {round($core_height / $row_height)}]
set core_x1 [expr {$core_margin + $core_sites * $site_width}]
set core_y1 [expr {$core_margin + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]

# Put signal tracks on the cell pin grid, half a pitch in from the die corner
foreach layer $signal_layers {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch \
        -x_offset [expr {$track_x_pitch / 2}] -y_offset [expr {$track_y_pitch / 2}]
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set core [$block getCoreArea]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
    $die_x1 $die_y1 [microns [$core dx]] [microns [$core dy]] [llength [$block getRows]]]
