# SRAM clock schedule

# Take the SRAM clock pins off the clock before the tree is built
proc detach_sram_clocks {} {
    global sram_masters
    set count 0
    foreach master $sram_masters {
        foreach inst [instances_of $master] {
            set iterm [$inst findITerm A_CLK]
            if {[$iterm getNet] eq "NULL"} {
                error "[plain_name $inst]/A_CLK has no clock net"
            }
            $iterm disconnect
            incr count
        }
    }
    puts "Clock tree: $count SRAM clock pins taken off the clock for the register tree"
}

# Arrival midway between early and late at the slow corner, as the port budgets count it
# The pin properties take the early arrival from the fast corner and the late one from the slow corner
# when several corners are loaded, so the arrival comes from the slow corner's report.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin] at the slow corner"
    }
    expr {($early + $late) / 2.0}
}

proc register_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} continue
        if {[get_property $cell ref_name] in $::sram_masters} continue
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
    }
    if {!$count} {
        error "no register clock pins of core_clk"
    }
    list [expr {$sum / $count}] $count
}

# Nets of the core clock tree above the clock gates, with the buffer that drives each
proc clock_taps {} {
    set block [ord::get_db_block]
    set root [[$block findBTerm core_clk] getNet]
    set taps {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            # Leave out the SRAM clock buffers themselves
            if {[string match sram_clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend taps [list $output $inst]
            lappend pending $output
        }
    }
    return $taps
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sram_clock_pin {inst} {
    get_pins "[plain_name $inst]/A_CLK"
}

# Tap whose arrival, with the delay that the SRAM's own buffer adds, comes closest to the target
proc choose_tap {taps iterm target delay {exclude {}}} {
    global sram_clock_reach sram_clock_wire_delay
    lassign [lrange [$iterm getAvgXY] 1 2] px py
    set px [microns $px]
    set py [microns $py]
    set best {}
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net driver
        if {$net in $exclude} continue
        lassign [inst_centre $driver] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance > $sram_clock_reach} continue
        set arrival [clock_arrival [get_pins "[plain_name $driver]/X"]]
        # Prefer near taps by 10 ps for each 100 um
        set cost [expr {abs($arrival + $delay + $sram_clock_wire_delay * $distance - $target) + 0.0001 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $arrival $distance]
        }
    }
    if {![llength $best]} {
        error "no clock tap within $sram_clock_reach um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $best
}

# Hang each SRAM clock pin on its own buffer from the tap that gives its planned offset
proc attach_sram_clocks {} {
    global sram_masters sram_clock_offsets sram_clock_buffer sram_clock_tolerance sram_clock_wire_delay
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $sram_clock_buffer]
    lassign [register_clock_mean] mean count
    puts [format "Clock tree: registers' mean clock arrival %.3f ns at the slow corner (%d pins)" $mean $count]
    set taps [clock_taps]
    set index 0
    set placed {}
    foreach sram_master $sram_masters {
        set offset [dict get $sram_clock_offsets $sram_master]
        foreach inst [instances_of $sram_master] {
            set target [expr {$mean - $offset}]
            lassign [lrange [[$inst findITerm A_CLK] getAvgXY] 1 2] px py
            set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
            set net [odb::dbNet_create $block sram_clknet_$index]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            [$inst findITerm A_CLK] connect $net
            $buffer setLocation $px [expr {$py + ([$inst getOrient] eq "R0" ? -[dbu 8.0] : [dbu 8.0])}]
            $buffer setPlacementStatus PLACED
            lappend placed [list $inst $buffer $target $offset]
            incr index
        }
    }
    connect_supplies
    detailed_placement

    # Choose each tap, then choose again with the delay that the buffer gave, its wire's share apart
    set delays [dict create]
    set chosen [dict create]
    foreach round {1 2 3 4} {
        foreach item $placed {
            lassign $item inst buffer target offset
            set delay [expr {[dict exists $delays [$inst getName]] ? [dict get $delays [$inst getName]] : 0.12}]
            lassign [choose_tap $taps [$inst findITerm A_CLK] $target $delay] tap arrival distance
            set input [$buffer findITerm A]
            if {[$input getNet] ne $tap} {
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect $tap
            }
            dict set chosen [$inst getName] [list $arrival $distance]
        }
        estimate_parasitics -placement
        set worst 0.0
        foreach item $placed {
            lassign $item inst buffer target offset
            lassign [dict get $chosen [$inst getName]] arrival distance
            set actual [clock_arrival [sram_clock_pin $inst]]
            dict set delays [$inst getName] [expr {$actual - $arrival - $sram_clock_wire_delay * $distance}]
            set worst [expr {max($worst, abs($actual - $target))}]
            if {$round == 4 || $worst <= $sram_clock_tolerance} {
                puts [format "Clock tree: %s clocked %.3f ns ahead of the registers (planned %.2f), tap %.0f um away" \
                    [plain_name $inst] [expr {$mean - $actual}] $offset $distance]
            }
        }
        if {$worst <= $sram_clock_tolerance} break
    }
    if {$worst > $sram_clock_tolerance} {
        puts [format "Clock tree: an SRAM clock is %.3f ns off its planned offset, beyond %.2f ns" $worst $sram_clock_tolerance]
    }
}

# Report each SRAM clock against the registers after the repair
proc report_sram_clocks {} {
    global sram_masters sram_clock_offsets
    lassign [register_clock_mean] mean count
    foreach sram_master $sram_masters {
        foreach inst [instances_of $sram_master] {
            set actual [clock_arrival [sram_clock_pin $inst]]
            puts [format "Clock tree: %s at %.3f ns, %.3f ns ahead of the registers' mean %.3f ns (planned %.2f)" \
                [plain_name $inst] $actual [expr {$mean - $actual}] $mean [dict get $sram_clock_offsets $sram_master]]
        }
    }
}

# Choose each SRAM buffer's tap again on the extracted routed layout, hang the leaves of the latest
# registers on earlier taps, and route the nets that changed
# The tree's registers and the SRAM buffers arrive by other amounts on extracted wires than on the
# tree stage's estimates, so the offsets are set again here. The latest registers lie at the ends of
# the longest branches (the decision registers in the queue channel), where a stronger leaf buffer
# gains nothing against its long leaf net, so their leaf buffers move up the tree.
proc tune_clocks {} {
    global sram_masters sram_clock_offsets sram_clock_tolerance sram_clock_wire_delay route_threads filler_cells
    global clock_skew_target
    lassign [register_clock_mean] mean count
    puts [format "ECO: registers' mean clock arrival %.3f ns at the slow corner on extracted wires" $mean]
    set taps [clock_taps]
    set changes {}
    foreach sram_master $sram_masters {
        set offset [dict get $sram_clock_offsets $sram_master]
        foreach inst [instances_of $sram_master] {
            set target [expr {$mean - $offset}]
            set actual [clock_arrival [sram_clock_pin $inst]]
            set buffer [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
            set input [$buffer findITerm A]
            set old [$input getNet]
            set driver [[$old getFirstOutput] getInst]
            set arrival [clock_arrival [get_pins "[plain_name $driver]/X"]]
            lassign [inst_centre $driver] dx dy
            lassign [inst_centre $buffer] bx by
            set delay [expr {$actual - $arrival - $sram_clock_wire_delay * (abs($dx - $bx) + abs($dy - $by))}]
            set note "kept"
            if {abs($actual - $target) > $sram_clock_tolerance / 2} {
                lassign [choose_tap $taps [$inst findITerm A_CLK] $target $delay] tap tap_arrival distance
                if {$tap ne $old} {
                    lappend changes [list $input $old $tap]
                    set note [format "moved to a tap %.0f um away" $distance]
                }
            }
            puts [format "ECO: %s clocked %.3f ns ahead of the registers (planned %.2f), tap %s" \
                [plain_name $inst] [expr {$mean - $actual}] $offset $note]
        }
    }

    # Hang the leaf buffers of the registers later than the skew target after the earliest on earlier taps
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp_* $ref] || $ref in $sram_masters} continue
        lappend arrivals [list $pin [clock_arrival $pin]]
    }
    set earliest [tcl::mathfunc::min {*}[lmap item $arrivals { lindex $item 1 }]]
    set excess [dict create]
    foreach item $arrivals {
        lassign $item pin arrival
        set over [expr {$arrival - $earliest - $clock_skew_target}]
        if {$over <= 0} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set name [[$driver getInst] getName]
        if {![dict exists $excess $name] || [dict get $excess $name] < $over} {
            dict set excess $name $over
        }
    }
    set block [ord::get_db_block]
    set leaves 0
    dict for {name over} $excess {
        set leaf [$block findInst $name]
        # Move only a leaf, whose net drives no other buffer, so that no loop can form
        set pure 1
        foreach load [[[$leaf findITerm X] getNet] getITerms] {
            if {![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                set pure 0
            }
        }
        if {!$pure} continue
        set input [$leaf findITerm A]
        set old [$input getNet]
        set feeder [[$old getFirstOutput] getInst]
        set arrival [clock_arrival [get_pins "[plain_name $feeder]/X"]]
        set target [expr {$arrival - $over - 0.02}]
        lassign [choose_tap $taps $input $target 0.0 [list $old [[$leaf findITerm X] getNet]]] tap tap_arrival distance
        if {$tap_arrival > $arrival - $over} continue
        lappend changes [list $input $old $tap]
        incr leaves
        puts [format "ECO: leaf buffer %s %.3f ns late, moved from a tap at %.3f ns to one at %.3f ns, %.0f um away" \
            [plain_name $leaf] $over $arrival $tap_arrival $distance]
    }
    puts [format "ECO: %d leaf buffers of registers later than %.2f ns after the earliest (%.3f ns), %d moved to earlier taps" \
        [dict size $excess] $clock_skew_target $earliest $leaves]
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
    puts "ECO: [llength $changes] clock buffers moved to other taps and routed"
}
