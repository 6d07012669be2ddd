# Row orientation read from each row

# compact/bitslice.tcl takes a row's orientation from its place in the list of all row pieces, which
# holds only while every row is one piece. Once that list is made, it is replaced by the orientation of
# the rows found at each row's height, and a height with no row or with rows that disagree stops the stage.
proc orients_from_rows {name element operation} {
    trace remove variable ::strap_spans write orients_from_rows
    set core [$::block getCoreArea]
    set height [microns [expr {[$core yMax] - [$core yMin]}]]
    set count [expr {int(round($height / $::row_height))}]
    set found [dict create]
    foreach row [$::block getRows] {
        set y [microns [expr {[lindex [$row getOrigin] 1] - [$core yMin]}]]
        set index [expr {int(round($y / $::row_height))}]
        if {abs($index * $::row_height - $y) > 0.001} {
            error "row [$row getName] at $y um from the core's edge is off the row grid"
        }
        if {[dict exists $found $index] && [dict get $found $index] ne [$row getOrient]} {
            error "rows at row $index disagree on their orientation"
        }
        dict set found $index [$row getOrient]
    }
    set orients {}
    set mismatches 0
    for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $found $index]} {
            error "no row at row $index of $count"
        }
        if {[lindex $::row_orients $index] ne [dict get $found $index]} {
            incr mismatches
        }
        lappend orients [dict get $found $index]
    }
    set ::row_orients $orients
    puts "Bit slice: orientation of $count rows read from the rows, $mismatches differ from the order of the row pieces"
}
trace add variable ::strap_spans write orients_from_rows
