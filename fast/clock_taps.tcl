# Clock taps over the fanout limit

# Liberty's fanout limit of the clock buffers
set clock_tap_fanout 8

# Relieve any tap net that drives more pins than the limit by moving one of its leaf buffers to another
# tap with room that arrives as early, so that the registers behind it keep their clock and the SRAM
# buffers keep their offsets, and route the nets that changed. The tree stage had hung two SRAM buffers
# on one leaf net of the grade, which then drove nine pins.
proc relieve_full_taps {} {
    global clock_tap_fanout route_threads filler_cells
    set taps [clock_taps]

    # Nets that could take no further load
    set full {}
    foreach tap $taps {
        set loads 0
        foreach load [[lindex $tap 0] getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= $clock_tap_fanout} {
            lappend full [lindex $tap 0]
        }
    }

    set changes {}
    foreach tap $taps {
        set net [lindex $tap 0]
        set leaves {}
        set loads 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            incr loads
            set inst [$load getInst]
            if {[string match sram_clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            # Only a leaf, whose net drives no other buffer, so that no loop can form
            set pure 1
            foreach sink [[[$inst findITerm X] getNet] getITerms] {
                if {![$sink isOutputSignal] && [string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} {
                    set pure 0
                }
            }
            if {$pure} {
                lappend leaves $inst
            }
        }
        if {$loads <= $clock_tap_fanout} continue
        if {![llength $leaves]} {
            error "clock net [$net getName] drives $loads pins and no leaf buffer that could move"
        }
        set driver [lindex $tap 1]
        set arrival [clock_arrival [get_pins "[plain_name $driver]/X"]]
        foreach leaf [lrange $leaves 0 [expr {$loads - $clock_tap_fanout - 1}]] {
            set input [$leaf findITerm A]
            lassign [choose_tap $taps $input $arrival 0.0 [concat $full [list [[$leaf findITerm X] getNet]]]] \
                other other_arrival distance
            lappend changes [list $input $net $other]
            lappend full $other
            puts [format "ECO: leaf buffer %s moved off a tap net with %d loads to a tap at %.3f ns against %.3f ns, %.0f um away" \
                [plain_name $leaf] $loads $other_arrival $arrival $distance]
        }
    }
    if {![llength $changes]} return

    remove_fillers
    global_route -start_incremental
    set touched {}
    foreach change $changes {
        lassign $change input old tap
        $input disconnect
        $input connect $tap
        lappend touched $old $tap
    }
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -verbose 1
    filler_placement $filler_cells
    connect_supplies
    puts "ECO: [llength $changes] leaf buffers moved off full taps and routed"
}
