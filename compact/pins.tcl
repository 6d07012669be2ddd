# Pin placement in the order of the 1.2 layout

set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc box_microns {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# Read each signal pin's place, layer and shape from the reference layout
set reference $::env(PIN_ORDER_DEF)
set handle [open $reference]
set reference_pins {}
set in_pins 0
set units 1000.0
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} {
        set units [expr {double($value)}]
    } elseif {[regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> x1 y1]} {
        set reference_die [list [expr {$x1 / $units}] [expr {$y1 / $units}]]
    } elseif {[regexp {^PINS [0-9]+} $line]} {
        set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        set pin_name $name
        set special [string match "*SPECIAL*" $line]
    } elseif {$in_pins && !$special && [regexp {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x0 y0 x1 y1]} {
        set shape [list $layer [expr {($x1 - $x0) / $units}] [expr {($y1 - $y0) / $units}]]
    } elseif {$in_pins && !$special && [regexp {(PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> status x y]} {
        lappend reference_pins [list $pin_name [expr {$x / $units}] [expr {$y / $units}] {*}$shape]
    }
}
close $handle
if {![info exists reference_die] || ![llength $reference_pins]} {
    error "no die or no signal pins in $reference"
}
lassign $reference_die reference_x1 reference_y1

# Sort the reference pins onto their edges, west and east from south to north, north and south from west to east
set edges [dict create west {} north {} east {} south {}]
foreach pin $reference_pins {
    lassign $pin name x y layer width height
    if {$x < 1.0} {
        dict lappend edges west [list $name $y $layer $width $height]
    } elseif {$x > $reference_x1 - 1.0} {
        dict lappend edges east [list $name $y $layer $width $height]
    } elseif {$y < 1.0} {
        dict lappend edges south [list $name $x $layer $width $height]
    } elseif {$y > $reference_y1 - 1.0} {
        dict lappend edges north [list $name $x $layer $width $height]
    } else {
        error "pin $name of $reference lies on no edge"
    }
}

# Regions of the edges, between the SRAM keep-outs as in 1.x
set regions [dict create \
    west  [list [expr {[lindex [box_microns $half1] 3] + $macro_halo}] [expr {[lindex [box_microns $half0] 1] - $macro_halo}]] \
    north [list [expr {[lindex [box_microns $arm1] 2] + $macro_halo}] [expr {$die_x1 - $pin_corner_avoidance}]] \
    east  [list [expr {[lindex [box_microns $bank0] 3] + $macro_halo}] [expr {[lindex [box_microns $bank1] 1] - $macro_halo}]] \
    south [list [expr {[lindex [box_microns $half1] 2] + $macro_halo}] [expr {[lindex [box_microns $bank0] 0] - $macro_halo}]]]

# Spread each edge's pins evenly over its region, in the reference order, on the routing tracks
set placed 0
set order_file [open $build_dir/pin_order.txt w]
dict for {edge pins} $edges {
    set pins [lsort -real -index 1 $pins]
    lassign [dict get $regions $edge] from to
    set vertical [expr {$edge in {north south}}]
    set pitch [expr {$vertical ? $track_x_pitch : $track_y_pitch}]
    set count [llength $pins]
    set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        error "the $edge region from $from to $to um is too short for $count pins"
    }
    set first [expr {($from + $to) / 2 - ($count - 1) * $step / 2}]
    set index 0
    foreach pin $pins {
        lassign $pin name position layer width height
        set along [expr {(floor(($first + $index * $step) / $pitch) + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list [expr {$width / 2}] $along] }
            east  { set location [list [expr {$die_x1 - $width / 2}] $along] }
            south { set location [list $along [expr {$height / 2}]] }
            north { set location [list $along [expr {$die_y1 - $height / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
        puts $order_file [format "%s %d %s %.3f" $edge $index $name $along]
        incr index
        incr placed
    }
}
close $order_file

# Every signal port must have come from the reference
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin in $reference"
    }
}
puts [format "Pins: %d placed in the order of %s, %d west, %d north, %d east, %d south" $placed $reference \
    [llength [dict get $edges west]] [llength [dict get $edges north]] [llength [dict get $edges east]] [llength [dict get $edges south]]]
