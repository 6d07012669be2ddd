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

# Move SRAM clock buffers off any tap net that drives more pins than the limit, to the tap that gives
# the buffer's planned offset best among those with room, and route the nets that changed
# The tree stage chose the taps before this rule, and the closure keeps a tap whose offset is met.
proc relieve_full_taps {} {
    global sram_masters sram_clock_offsets sram_clock_wire_delay clock_tap_fanout route_threads filler_cells
    set ::tap_picks [dict create]
    lassign [register_clock_mean] mean count
    set taps [clock_taps]
    set changes {}
    set moved [dict create]
    foreach sram_master $sram_masters {
        set offset [dict get $sram_clock_offsets $sram_master]
        foreach inst [instances_of $sram_master] {
            set buffer [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
            set input [$buffer findITerm A]
            set old [$input getNet]
            set loads 0
            foreach load [$old getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            if {[dict exists $moved $old]} {
                incr loads [expr {-[dict get $moved $old]}]
            }
            if {$loads <= $clock_tap_fanout} continue
            set actual [clock_arrival [sram_clock_pin $inst]]
            set driver [[$old getFirstOutput] getInst]
            set arrival [clock_arrival [get_pins "[plain_name $driver]/X"]]
            lassign [inst_centre $driver] dx dy
            lassign [inst_centre $buffer] bx by
            set delay [expr {$actual - $arrival - $sram_clock_wire_delay * (abs($dx - $bx) + abs($dy - $by))}]
            lassign [choose_tap $taps [$inst findITerm A_CLK] [expr {$mean - $offset}] $delay [list $old]] \
                tap tap_arrival distance
            lappend changes [list $input $old $tap]
            dict incr moved $old
            puts [format "ECO: %s moved off a tap net with %d loads to a tap %.0f um away" \
                [plain_name $inst] $loads $distance]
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
    puts "ECO: [llength $changes] SRAM clock buffers moved off full taps and routed"
}
