# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set cx0 [microns [$core xMin]]
set cy0 [microns [$core yMin]]
set cx1 [microns [$core xMax]]
set cy1 [microns [$core yMax]]

# Find the SRAMs by master, in name order (half 0, arm 0, bank 0 first)
lassign $sram_masters cluster_master track_master queue_master
set cluster_srams [instances_of $cluster_master]
set track_srams [instances_of $track_master]
set queue_srams [instances_of $queue_master]
foreach kind {cluster_srams track_srams queue_srams} {
    if {[llength [set $kind]] != 2} {
        error "expected two SRAMs in $kind, found [llength [set $kind]]"
    }
}

# Snap a position down to the site and row grid of the core
proc snap_x {x} {
    global cx0 site_width
    expr {$cx0 + floor(($x - $cx0) / $site_width + 1e-6) * $site_width}
}
proc snap_y {y} {
    global cy0 row_height
    expr {$cy0 + floor(($y - $cy0) / $row_height + 1e-6) * $row_height}
}

# Place an SRAM by its lower-left corner and keep it there
# The pins lie on the south edge of the LEF view, so R0 faces them south and MX north
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "Macro %s %s at %.2f %.2f to %.2f %.2f" [plain_name $inst] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc sram_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Cluster SRAMs in the west corners, pins facing the cluster ports between them
lassign $cluster_srams half0 half1
lassign [sram_size $half0] cluster_width cluster_height
place_sram $half0 $cx0 [snap_y [expr {$cy1 - $cluster_height}]] R0
place_sram $half1 $cx0 $cy0 MX

# Track SRAMs on the north edge, east of the cluster SRAM, pins facing south
lassign $track_srams arm0 arm1
lassign [sram_size $arm0] track_width track_height
set x [snap_x [expr {$cx0 + $cluster_width + $macro_spacing + $site_width}]]
place_sram $arm0 $x [snap_y [expr {$cy1 - $track_height}]] R0
set x [snap_x [expr {$x + $track_width + $macro_spacing + $site_width}]]
place_sram $arm1 $x [snap_y [expr {$cy1 - $track_height}]] R0

# Queue banks in the south-east corner, one above the other, pins facing the merger channel between them
lassign $queue_srams bank0 bank1
lassign [sram_size $bank0] queue_width queue_height
set x [snap_x [expr {$cx1 - $queue_width - $queue_route_channel}]]
place_sram $bank0 $x $cy0 MX
place_sram $bank1 $x [snap_y [expr {$cy0 + $queue_height + $queue_channel + $row_height}]] R0

# Keep the strip east of bank 1 free of cells for the nets from the end of the lane into the channel
set box [$bank1 getBBox]
odb::dbBlockage_create $block [$box xMax] [expr {[$box yMin] - [dbu $macro_halo]}] [$core xMax] \
    [expr {[$box yMax] + [dbu $macro_halo]}]

# Thin out the cells west of bank 1
# The other nets into the channel, and the register bank's nets to the lane, pass bank 1 at its west
# end, where they overflowed by one or two tracks on some placements.
create_blockage -max_density $queue_west_density -region [list \
    [expr {[microns [$box xMin]] - $macro_halo - $queue_west_strip}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]

# Put a hard keep-out ring around each SRAM, and a soft strip along its pin edge that the placer
# leaves to the hold buffers of the SRAM inputs
proc clip_box {x0 y0 x1 y1} {
    global cx0 cy0 cx1 cy1
    list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]
}

foreach inst [concat $cluster_srams $track_srams $queue_srams] {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    lassign [clip_box [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]] bx0 by0 bx1 by1
    odb::dbBlockage_create $block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
    set depth [expr {$inst in $queue_srams ? $queue_pin_channel : $pin_channel}]
    if {[$inst getOrient] eq "R0"} {
        set strip [clip_box $x0 [expr {$by0 - $depth}] $x1 $by0]
    } else {
        set strip [clip_box $x0 $by1 $x1 [expr {$by1 + $depth}]]
    }
    lassign $strip sx0 sy0 sx1 sy1
    set soft [odb::dbBlockage_create $block [dbu $sx0] [dbu $sy0] [dbu $sx1] [dbu $sy1]]
    $soft setSoft
}
