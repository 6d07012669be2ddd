# Bit-sliced lane registers, in as many columns as the band needs

set block [ord::get_db_block]
set core [$block getCoreArea]
set cx0 [microns [$core xMin]]
set cy0 [microns [$core yMin]]
set cx1 [microns [$core xMax]]
set cy1 [microns [$core yMax]]

# Collect the pipeline registers of each lane by stage
set lane_registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flop_masters} continue
    set name [plain_name $inst]
    if {![regexp "${lane_pattern}(.*\\.)?${stage_pattern}" $name -> lane inner stage]} continue
    dict lappend lane_registers $lane [list $stage $name $inst]
}
if {![dict size $lane_registers]} {
    error "no lane pipeline registers match $lane_pattern and $stage_pattern"
}

# The region lies between the track SRAMs and the queue banks, clear of their keep-outs
lassign $sram_masters cluster_master track_master queue_master
set region_x0 $cx1
set region_y1 $cy1
foreach inst [instances_of $track_master] {
    set box [$inst getBBox]
    set region_x0 [expr {min($region_x0, [microns [$box xMin]])}]
    set region_y1 [expr {min($region_y1, [microns [$box yMin]] - $macro_halo - $pin_channel)}]
}
set region_y0 $cy0
foreach inst [instances_of $queue_master] {
    set box [$inst getBBox]
    set region_y0 [expr {max($region_y0, [microns [$box yMax]] + $macro_halo)}]
}
set region_x0 [expr {$region_x0 + $bitslice_margin}]
set region_x1 [expr {$cx1 - $bitslice_margin}]
set region_y0 [expr {$region_y0 + $bitslice_margin}]
set region_y1 [expr {$region_y1 - $bitslice_margin}]
puts [format "Bit slice region %.2f %.2f to %.2f %.2f" $region_x0 $region_y0 $region_x1 $region_y1]

# Row orientation by row index
set row_orients {}
foreach row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
    lappend row_orients [$row getOrient]
}

# Spans of the TopMetal1 straps, with the room that their via stacks take beside them
set strap_spans {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            lappend strap_spans [list [expr {[microns [$wire xMin]] - $strap_clearance}] \
                [expr {[microns [$wire xMax]] + $strap_clearance}]]
        }
    }
}

# Move a column of this width to the nearest place clear of the straps, at or east of x_min
# A register column under a strap has its pins below the via stacks, where Metal2 and Metal4 have
# few free tracks, and its fan-in and fan-out then crowd the routing cells beside it.
proc clear_of_straps {x width x_min} {
    global strap_spans site_width cx0
    set x [expr {$cx0 + round(($x - $cx0) / $site_width) * $site_width}]
    for {set step 0} {$step < 200} {incr step} {
        foreach shift [list [expr {$step * $site_width}] [expr {-$step * $site_width}]] {
            set x0 [expr {$x + $shift}]
            if {$x0 < $x_min - 1e-6} continue
            set clear 1
            foreach span $strap_spans {
                lassign $span left right
                if {$x0 < $right && $left < $x0 + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x0
            }
        }
    }
    error "no place clear of the TopMetal1 straps near x = $x"
}

# One band of rows for each lane, and for each stage as many columns as its bits need
set lanes [lsort -integer [dict keys $lane_registers]]
set first_row [expr {int(ceil(($region_y0 - $cy0) / $row_height - 1e-6))}]
set last_row [expr {int(floor(($region_y1 - $cy0) / $row_height + 1e-6)) - 1}]
set rows_per_lane [expr {($last_row - $first_row + 1) / [llength $lanes]}]
set sites_file [open $build_dir/bitslice_sites.txt w]
set columns_file [open $build_dir/bitslice_columns.txt w]
set placed 0

foreach lane $lanes {
    set registers [dict get $lane_registers $lane]
    set stages [lsort -integer -unique [lmap register $registers { lindex $register 0 }]]

    # Count every column, the extra ones of the tall stages too, in the column pitch
    set columns 0
    foreach stage $stages {
        set bits [llength [lsearch -all -index 0 $registers $stage]]
        incr columns [expr {($bits + $rows_per_lane - 1) / $rows_per_lane}]
    }
    set column_pitch [expr {($region_x1 - $region_x0) / $columns}]
    set top_row [expr {$last_row - [lsearch $lanes $lane] * $rows_per_lane}]

    # Fill each stage's columns from the top row down, and start each column clear of the straps
    set column 0
    set x_min $region_x0
    foreach stage $stages {
        set bits [lsort -dictionary -index 1 [lsearch -all -inline -index 0 $registers $stage]]
        set column_width [tcl::mathfunc::max {*}[lmap bit $bits { microns [[[lindex $bit 2] getMaster] getWidth] }]]
        set stage_columns [expr {([llength $bits] + $rows_per_lane - 1) / $rows_per_lane}]
        set x [clear_of_straps [expr {$region_x0 + $column * $column_pitch}] $column_width $x_min]
        set row $top_row
        set in_column 0
        foreach bit $bits {
            set inst [lindex $bit 2]
            if {$in_column == $rows_per_lane} {
                puts $columns_file [format "%s %s %.3f %.3f" $lane $stage $x [expr {$x + $column_width}]]
                set x [clear_of_straps [expr {$x + $column_width + $site_width}] $column_width \
                    [expr {$x + $column_width + $site_width}]]
                set row $top_row
                set in_column 0
            }
            set site_x $x
            set site_y [expr {$cy0 + $row * $row_height}]
            set orient [lindex $row_orients $row]
            $inst setOrient $orient
            $inst setLocation [dbu $site_x] [dbu $site_y]
            $inst setPlacementStatus FIRM
            puts $sites_file [format "%s %.3f %.3f %s" [lindex $bit 1] $site_x $site_y $orient]
            incr placed
            incr row -1
            incr in_column
        }
        puts $columns_file [format "%s %s %.3f %.3f" $lane $stage $x [expr {$x + $column_width}]]
        set x_min [expr {$x + $column_width + $site_width}]
        incr column $stage_columns
        puts [format "Bit slice lane %s stage %s: %d registers in %d columns" $lane $stage [llength $bits] $stage_columns]
    }
    puts [format "Bit slice lane %s: %d stages in %d columns, %d rows, column pitch %.2f um" \
        $lane [llength $stages] $columns $rows_per_lane $column_pitch]
}
close $sites_file
close $columns_file
puts "Bit slice: $placed registers placed and fixed"
