# Density strip round the north-west corner of queue bank 1

# The nets that pass the west end of bank 1 turn east along its north edge. On the variant's global
# routes from four placer seeds, with the strip west of the bank alone, every overflow lay within
# 40 um of that corner: vertical beside the bank's keep-out, horizontal above the bank's west end.
# The strip's cell density cap therefore turns the corner and runs along the north edge for the
# strip's own width, from the west edge of the bank's keep-out, which clears the lane's stage 2 column
# (its registers stand fixed at their sites and must not lie under the cap).
lassign [instances_of [lindex $sram_masters 2]] bank0 bank1
set box [$bank1 getBBox]
set x0 [expr {[microns [$box xMin]] - $macro_halo}]
set x1 [expr {[microns [$box xMin]] + $queue_west_strip}]
set y0 [expr {[microns [$box yMax]] + $macro_halo}]
set y1 [expr {$y0 + $queue_west_strip}]
create_blockage -max_density $queue_west_density -region [list $x0 $y0 $x1 $y1]
puts [format "Floorplan: cell density at most %d%% at %.2f %.2f to %.2f %.2f, north-west of queue bank 1" \
    $queue_west_density $x0 $y0 $x1 $y1]
