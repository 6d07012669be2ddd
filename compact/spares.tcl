# Spare cell groups of the compact variant

# Spare settings
# Groups stand on a triangular grid, whose points lie at most pitch / sqrt(3), here 92 um, from any
# spot before they are moved off the keep-outs. The pitch is that of 1.1 scaled to the smaller core,
# for about as many groups.
set spare_pitch 160.0
set spare_reach 100.0
# Kinds of a group, with their master and count
# Synthesis builds its muxes from a22oi cells, so the netlist has almost no mux2, but a spare mux in
# front of the spare flop makes a register with an enable.
set spare_mix {
    inv    sg13g2_inv_1    2
    nand2  sg13g2_nand2_1  1
    nor2   sg13g2_nor2_1   1
    a21oi  sg13g2_a21oi_1  1
    o21ai  sg13g2_o21ai_1  1
    a22oi  sg13g2_a22oi_1  1
    mux2   sg13g2_mux2_1   1
    buf    sg13g2_buf_2    1
    flop   sg13g2_dfrbpq_1 1
}
# Each tie cell drives the inputs of its own row of the group, at most the kit's fanout limit of 8
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
# Keep-out margins, marked on a grid of bins and measured to a group's point, around which its cells
# spread by about 10 um
set spare_bin 10.0
set spare_column_margin 20.0
set spare_multiplier_margin 30.0
set spare_macro_margin 10.0
set spare_strip_margin 10.0
set spare_merger_margin 30.0
# A grid point moves this far at most to leave the keep-outs, and stays only where this many logic
# cells have no other group within reach
set spare_search 80.0
set spare_min_own 25
# Cells of a group start in rows of this width around its point
set spare_row_width 16.0

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set cx0 [microns [$core xMin]]
set cy0 [microns [$core yMin]]
set cx1 [microns [$core xMax]]
set cy1 [microns [$core yMax]]

# Stop if the spares are there already
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spare cells exist already ([$inst getName])"
    }
}

# Count the masters of the netlist, logic cells apart
set logic_cells {}
array unset master_count
array unset logic_count
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    incr master_count($name)
    if {![$master isBlock] && ![regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} $name]} {
        lappend logic_cells $inst
        incr logic_count($name)
    }
}
puts "Spares: [llength $logic_cells] logic cells, without buffers, delay cells, ties, fillers and diodes"
puts "Spares: the most used logic masters"
foreach {master count} [lrange [lsort -integer -decreasing -stride 2 -index 1 [array get logic_count]] 0 19] {
    puts [format "  %-18s %5d" $master $count]
}
puts "Spares: the mix, with the use of each kind at every drive strength, scan flops included"
foreach {kind master count} $spare_mix {
    regsub {^sg13g2_(.*)_[0-9]+$} $master {\1} family
    set uses 0
    foreach {name number} [concat [array get master_count sg13g2_${family}_*] [array get master_count sg13g2_s${family}_*]] {
        incr uses $number
    }
    puts [format "  %-6s %-16s %d a group, %5d in the netlist" $kind $master $count $uses]
}

# Mark the keep-outs on a grid of bins
array unset blocked
proc block_box {x0 y0 x1 y1 margin} {
    global cx0 cy0 cx1 cy1 spare_bin blocked
    set ix0 [expr {max(0, int(floor(($x0 - $margin - $cx0) / $spare_bin)))}]
    set iy0 [expr {max(0, int(floor(($y0 - $margin - $cy0) / $spare_bin)))}]
    set ix1 [expr {min(int(($cx1 - $cx0) / $spare_bin), int(floor(($x1 + $margin - $cx0) / $spare_bin)))}]
    set iy1 [expr {min(int(($cy1 - $cy0) / $spare_bin), int(floor(($y1 + $margin - $cy0) / $spare_bin)))}]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
        for {set iy $iy0} {$iy <= $iy1} {incr iy} {
            set blocked($ix,$iy) 1
        }
    }
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Keep out of the SRAM halos and pin channels
lassign $sram_masters cluster_master track_master queue_master
set queue_srams [instances_of $queue_master]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set depth [expr {$inst in $queue_srams ? $queue_pin_channel : $pin_channel}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {$y0 - $depth}]
    } else {
        set y1 [expr {$y1 + $depth}]
    }
    block_box $x0 $y0 $x1 $y1 [expr {$macro_halo + $spare_macro_margin}]
}

# Keep out of the strips east and west of the queue banks
lassign $queue_srams bank0 bank1
lassign [box_of $bank0] bank0_x0 bank0_y0 bank0_x1 bank0_y1
lassign [box_of $bank1] bank1_x0 bank1_y0 bank1_x1 bank1_y1
block_box [expr {$cx1 - $queue_route_channel}] $cy0 $cx1 [expr {$bank1_y1 + $macro_halo}] $spare_strip_margin
block_box [expr {$bank1_x0 - $macro_halo - $queue_west_strip}] [expr {$bank1_y0 - $macro_halo}] \
    [expr {$bank1_x0 - $macro_halo}] [expr {$bank1_y1 + $macro_halo}] $spare_strip_margin

# Keep out of every strip of the floorplan with a density cap, the one round the corner of bank 1 too
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        set box [$blockage getBBox]
        block_box [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
            $spare_strip_margin
    }
}

# Keep out of the bit-slice columns, at the sites and where the registers stand
# A site whose register is gone keeps the width of the scan flop
set scan_width [microns [[$db findMaster [lindex $scan_flop_masters 0]] getWidth]]
set handle [open $build_dir/bitslice_sites.txt]
set sites 0
set missing 0
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line name x y
    set inst [db_inst $name]
    if {$inst eq "NULL"} {
        set width $scan_width
        incr missing
    } else {
        set width [microns [[$inst getMaster] getWidth]]
        block_box {*}[box_of $inst] $spare_column_margin
    }
    block_box $x $y [expr {$x + $width}] [expr {$y + $row_height}] $spare_column_margin
    incr sites
}
close $handle
if {!$sites} {
    error "no lane register sites in $build_dir/bitslice_sites.txt"
}
if {$missing} {
    puts "Spares: $missing of $sites lane register sites have no register in the layout"
}

# Keep out of the padded multiplier and the band between its two register columns
# The cone in front of the product registers is traced as at global placement. The band spans the
# lane registers that feed the cone and the product registers, where the partial-product nets cross
# and where global routing overflowed before the padding.
set pending {}
set band {}
proc widen_band {inst} {
    global band
    lassign [box_of $inst] x0 y0 x1 y1
    if {![llength $band]} {
        set band [list $x0 $y0 $x1 $y1]
    }
    lassign $band bx0 by0 bx1 by1
    set band [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
}
set product_stages {}
foreach inst [$block getInsts] {
    if {[regexp "${lane_pattern}${multiplier_pattern}" [plain_name $inst]]} {
        lappend pending [$inst findITerm D]
        widen_band $inst
        if {[regexp $stage_pattern [plain_name $inst] -> stage]} {
            lappend product_stages $stage
        }
    }
}
# The product stage fills two columns in the variant, and the nets between them are as dense as
# those between the stages, so the band spans every register of that stage
set product_stages [lsort -unique $product_stages]
foreach inst [$block getInsts] {
    foreach stage $product_stages {
        if {[regexp "${lane_pattern}stage${stage}_" [plain_name $inst]]
            && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            widen_band $inst
        }
    }
}
array unset multiplier
while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[info exists multiplier($inst)] || [$master isBlock]} continue
        if {[regexp {^sg13g2_(s?df|s?lgcp|dl[hl])} [$master getName]]} {
            if {[regexp $lane_pattern [plain_name $inst]]} {
                widen_band $inst
            }
            continue
        }
        set multiplier($inst) 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
}
if {![array size multiplier]} {
    error "no multiplier cells in front of the registers that match $multiplier_pattern"
}
foreach inst [array names multiplier] {
    block_box {*}[box_of $inst] $spare_multiplier_margin
}
block_box {*}$band $spare_multiplier_margin
puts [format "Spares: multiplier band between its register columns %.1f %.1f to %.1f %.1f" {*}$band]

# Keep out of the merger read path and the channel between the queue banks
# The cone runs forward from the port to the registers and SRAMs, and only the cells that reach
# the queue address pins are kept.
set port [$block findBTerm merger_read]
if {$port eq "NULL"} {
    error "no merger_read port"
}
set pending [list [$port getNet]]
array unset merger_forward
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[info exists merger_forward($inst)] || [$master isBlock]
            || [regexp {^sg13g2_(s?df|s?lgcp|dl[hl])} [$master getName]]} continue
        set merger_forward($inst) 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
set pending {}
foreach bank $queue_srams {
    foreach iterm [$bank getITerms] {
        if {[string match A_ADDR* [[$iterm getMTerm] getName]]} {
            lappend pending $iterm
        }
    }
}
array unset merger_path
while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {![info exists merger_forward($inst)] || [info exists merger_path($inst)]} continue
        set merger_path($inst) 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
}
if {![array size merger_path]} {
    error "no cells between merger_read and the queue address pins"
}
foreach inst [array names merger_path] {
    block_box {*}[box_of $inst] $spare_merger_margin
}
set channel [list [expr {$bank1_x0 - $macro_halo}] $bank0_y1 $cx1 $bank1_y0]
block_box {*}$channel $spare_merger_margin
puts [format "Spares: %d lane register sites, %d multiplier cells and %d merger read cells kept clear" \
    $sites [array size multiplier] [array size merger_path]]

# Move a point to the nearest free bin within the search distance
proc free_point {x y} {
    global cx0 cy0 cx1 cy1 spare_bin spare_search blocked
    set best {}
    set steps [expr {int($spare_search / $spare_bin)}]
    set ix [expr {int(floor(($x - $cx0) / $spare_bin))}]
    set iy [expr {int(floor(($y - $cy0) / $spare_bin))}]
    set last_x [expr {int(($cx1 - $cx0) / $spare_bin) - 1}]
    set last_y [expr {int(($cy1 - $cy0) / $spare_bin) - 1}]
    for {set dx -$steps} {$dx <= $steps} {incr dx} {
        for {set dy -$steps} {$dy <= $steps} {incr dy} {
            set bx [expr {$ix + $dx}]
            set by [expr {$iy + $dy}]
            if {$bx < 1 || $by < 1 || $bx >= $last_x || $by >= $last_y || [info exists blocked($bx,$by)]} continue
            set distance [expr {hypot($dx, $dy)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance [expr {$cx0 + ($bx + 0.5) * $spare_bin}] [expr {$cy0 + ($by + 0.5) * $spare_bin}]]
            }
        }
    }
    lrange $best 1 2
}

# Put one group at the west end of the merger channel
# The channel's east end is then further than the reach from every group, which is accepted to keep
# the merger read path and the queue logic clear.
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
set merger_point [free_point [expr {$channel_x0 - $spare_merger_margin}] [expr {($channel_y0 + $channel_y1) / 2}]]
if {![llength $merger_point]} {
    error "no free place for a group at the west end of the merger channel"
}
set points [list $merger_point]
puts [format "Spares: merger channel group point %.1f %.1f" {*}$merger_point]

# Lay the grid over the core and move each point off the keep-outs
set row_pitch [expr {$spare_pitch * sqrt(3) / 2}]
set grid_row 0
for {set y [expr {$cy0 + $row_pitch / 2}]} {$y < $cy1} {set y [expr {$y + $row_pitch}]} {
    set x0 [expr {$cx0 + $spare_pitch / (($grid_row % 2) ? 1.0 : 2.0)}]
    for {set x $x0} {$x < $cx1} {set x [expr {$x + $spare_pitch}]} {
        set point [free_point $x $y]
        if {![llength $point]} continue
        set crowded 0
        foreach other $points {
            if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) < $spare_pitch / 2} {
                set crowded 1
                break
            }
        }
        if {!$crowded} {
            lappend points $point
        }
    }
    incr grid_row
}

# Drop the grid points that too few logic cells need
# A point is needed by the cells that no other point reaches. The point that the fewest need goes
# first, until each is needed by the minimum, and the merger group stays.
set cell_points {}
foreach inst $logic_cells {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend cell_points [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
array unset reach
array unset reached
for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] px py
    set reach($index) {}
    set cell 0
    foreach {x y} $cell_points {
        if {hypot($x - $px, $y - $py) <= $spare_reach} {
            lappend reach($index) $cell
            incr reached($cell)
        }
        incr cell
    }
}
set kept [lsort -integer [array names reach]]
set grid_points [llength $points]
while 1 {
    set weakest {}
    foreach index [lrange $kept 1 end] {
        set own 0
        foreach cell $reach($index) {
            if {$reached($cell) == 1} {
                incr own
            }
        }
        if {![llength $weakest] || $own < [lindex $weakest 1]} {
            set weakest [list $index $own]
        }
    }
    if {![llength $weakest] || [lindex $weakest 1] >= $spare_min_own} break
    lassign $weakest index
    foreach cell $reach($index) {
        incr reached($cell) -1
    }
    set kept [lsearch -all -inline -not -exact $kept $index]
}
set points [lmap index $kept { lindex $points $index }]
puts "Spares: [llength $points] of $grid_points points kept, each needed by $spare_min_own logic cells or more"

# Create the cells of each group in short rows, and tie each row's inputs by a tie cell at its end
# A tie net that stays in its row reaches its inputs without crossing a rail, so its wires stay short
# and a later metal fix frees the pin access of every input by cutting them.
set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
    error "no master $spare_tie_cell in the kit"
}
set tie_width [microns [$tie_master getWidth]]
set spare_cells 0
set tie_cells 0
set groups {}
foreach point $points {
    set group [format g%02d [llength $groups]]
    set rows {}
    set row {}
    set width 0.0
    foreach {kind master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name in the kit"
        }
        for {set n 0} {$n < $count} {incr n} {
            set cell_width [microns [$master getWidth]]
            if {[llength $row] && $width + $cell_width > $spare_row_width} {
                lappend rows $row
                set row {}
                set width 0.0
            }
            lappend row [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
            set width [expr {$width + $cell_width}]
            incr spare_cells
        }
    }
    lappend rows $row
    set tied_rows {}
    foreach row $rows {
        set inputs {}
        foreach inst $row {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo_[llength $tied_rows]_[expr {$first / $spare_tie_fanout}]]
            set net [odb::dbNet_create $block spare_${group}_low_[llength $tied_rows]_[expr {$first / $spare_tie_fanout}]]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend row $tie
            incr tie_cells
        }
        lappend tied_rows $row
    }
    lappend groups [list $group $point [concat {*}$tied_rows] $tied_rows]
}
connect_supplies

# Stack each group's rows around its point, each cell in its row's orientation
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach entry $groups {
    lassign $entry group point cells rows
    lassign $point px py
    set y [expr {$py - [llength $rows] * $row_height / 2}]
    foreach row $rows {
        set x [expr {$px - $spare_row_width / 2}]
        foreach inst $row {
            set row_y [dbu [expr {$cy0 + round(($y - $cy0) / $row_height) * $row_height}]]
            if {![dict exists $row_orients $row_y]} {
                error "no row at y = [microns $row_y] um for $group"
            }
            $inst setOrient [dict get $row_orients $row_y]
            $inst setLocation [dbu [expr {$cx0 + round(($x - $cx0) / $site_width) * $site_width}]] $row_y
            $inst setPlacementStatus LOCKED
            set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
        }
        set y [expr {$y + $row_height}]
    }
}

# Make room for the groups
# The spares stay locked where they were stacked, so that each tie net stays in its row, and the
# legalizer moves the logic cells off them. This is before the clock tree, so the moves cost nothing
# that later repair does not see.
detailed_placement
check_placement -verbose
puts "Spares: placement legal"

# Keep the spares out of later repairs
foreach entry $groups {
    foreach inst [lindex $entry 2] {
        $inst setDoNotTouch 1
    }
}

# Report where each group ended
puts "Spares: group, point, centre of its cells, distance to the centre and to the farthest cell (um)"
set centres {}
set worst_shift 0.0
foreach entry $groups {
    lassign $entry group point cells
    lassign $point px py
    set sum_x 0.0
    set sum_y 0.0
    set farthest 0.0
    foreach inst $cells {
        lassign [box_of $inst] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set farthest [expr {max($farthest, hypot($x - $px, $y - $py))}]
    }
    set gx [expr {$sum_x / [llength $cells]}]
    set gy [expr {$sum_y / [llength $cells]}]
    set shift [expr {hypot($gx - $px, $gy - $py)}]
    set worst_shift [expr {max($worst_shift, $farthest)}]
    lappend centres [list $group $gx $gy]
    puts [format "  %s  %7.1f %7.1f  %7.1f %7.1f  %5.1f  %5.1f" $group $px $py $gx $gy $shift $farthest]
}

# Measure the reach of the groups from the logic cells
set covered 0
set worst {0.0 {} {}}
set worst_outside {0.0 {} {}}
set channel_worst {0.0 {}}
lassign [lindex $centres 0] merger_group merger_x merger_y
set cell 0
foreach {x y} $cell_points {
    set nearest {}
    foreach centre $centres {
        lassign $centre group gx gy
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $group]
        }
    }
    set name [plain_name [lindex $logic_cells $cell]]
    set in_channel [expr {$x >= $channel_x0 && $y >= $channel_y0 && $y <= $channel_y1}]
    if {[lindex $nearest 0] <= $spare_reach} {
        incr covered
    }
    if {[lindex $nearest 0] > [lindex $worst 0]} {
        set worst [list [lindex $nearest 0] $name [lindex $nearest 1]]
    }
    if {!$in_channel && [lindex $nearest 0] > [lindex $worst_outside 0]} {
        set worst_outside [list [lindex $nearest 0] $name [lindex $nearest 1]]
    }
    if {$in_channel && hypot($x - $merger_x, $y - $merger_y) > [lindex $channel_worst 0]} {
        set channel_worst [list [expr {hypot($x - $merger_x, $y - $merger_y)}] $name]
    }
    incr cell
}

# Report the counts
set group_count [llength $groups]
puts [format "Spares: %d groups of %d spare cells, %d tie cells in all" $group_count \
    [expr {$spare_cells / $group_count}] $tie_cells]
puts [format "Spares: %d spare cells, %.2f%% of %d logic cells" $spare_cells \
    [expr {100.0 * $spare_cells / [llength $logic_cells]}] [llength $logic_cells]]
puts [format "Spares: %.1f%% of %d logic cells have a group within %.0f um" \
    [expr {100.0 * $covered / [llength $logic_cells]}] [llength $logic_cells] $spare_reach]
puts [format "Spares: worst distance %.1f um, from %s to %s" {*}$worst]
puts [format "Spares: worst distance outside the merger channel %.1f um, from %s to %s" {*}$worst_outside]
puts [format "Spares: merger channel group %s at %.1f %.1f, %.1f um from the farthest logic cell of the channel (%s)" \
    $merger_group $merger_x $merger_y {*}$channel_worst]
puts [format "Spares: every spare cell within %.1f um of its group's point" $worst_shift]

# Write each group's outline for the routing keep-out and the later pin-access probe
set handle [open $build_dir/spare_groups.txt w]
foreach entry $groups {
    lassign $entry group point cells
    set box {}
    foreach inst $cells {
        lassign [box_of $inst] x0 y0 x1 y1
        if {![llength $box]} {
            set box [list $x0 $y0 $x1 $y1]
        }
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
    puts $handle [format "%s %.3f %.3f %.3f %.3f %d" $group {*}$box [llength $cells]]
}
close $handle
