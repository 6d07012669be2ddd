# Clock taps with room for one more load

# Choose an SRAM buffer's tap, or a leaf buffer's, only among the clock nets that drive fewer pins than
# a clock buffer may, counting the buffers already chosen for them in the same pass, besides the net
# that the buffer hangs on now. The closure's second choice of the grade's taps hung two SRAM buffers
# on one leaf net, which then drove nine pins, one over Liberty's fanout limit.
set clock_tap_fanout 8
set tap_picks [dict create]

rename choose_tap choose_any_tap
proc choose_tap {taps iterm target delay {exclude {}}} {
    global clock_tap_fanout tap_picks
    # The net that the buffer in question hangs on: its own input's, or that of the buffer driving the pin
    set present [$iterm getNet]
    if {[[$iterm getMTerm] getName] ne "A"} {
        foreach driver [$present getITerms] {
            if {[$driver isOutputSignal]} {
                set present [[[$driver getInst] findITerm A] getNet]
            }
        }
    }
    set full {}
    foreach tap $taps {
        set net [lindex $tap 0]
        if {$net eq $present} continue
        set loads [expr {[dict exists $tap_picks $net] ? [dict get $tap_picks $net] : 0}]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= $clock_tap_fanout} {
            lappend full $net
        }
    }
    set choice [choose_any_tap $taps $iterm $target $delay [concat $exclude $full]]
    if {[lindex $choice 0] ne $present} {
        dict incr tap_picks [lindex $choice 0]
    }
    return $choice
}

# Start each pass of tap choices with no buffer counted yet
rename tune_clocks tune_clocks_uncounted
proc tune_clocks {} {
    set ::tap_picks [dict create]
    tune_clocks_uncounted
}

# Relieve any tap net that drives more pins than the limit by moving one of its leaf buffers to another
# tap that arrives as early, so that the registers behind it keep their clock, and route the nets that
# changed. The tree stage chose the SRAM buffers' taps before this rule, and the closure keeps a tap
# whose offset is met, so the leaf moves instead of the SRAM buffer: moved to a tap higher in the tree,
# an SRAM buffer's wire and input slowed every register below that tap by up to 0.3 ns.
proc relieve_full_taps {} {
    global clock_tap_fanout route_threads filler_cells
    set ::tap_picks [dict create]
    set taps [clock_taps]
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
            lassign [choose_tap $taps $input $arrival 0.0 [list $net [[$leaf findITerm X] getNet]]] \
                other other_arrival distance
            lappend changes [list $input $net $other]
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
