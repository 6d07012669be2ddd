# Hold delay at the queue SRAM addresses, off the merger read path
#
# Each address pin of a queue bank is driven through an address select that joins the merger
# read port with the queue's own registers (write pointer, read base, buffered address). The
# SRAMs' clock arrives after those registers' and their hold time is long, so the registers'
# paths need hold delay, and so, by less, does the port's own path. Left to itself, hold repair
# puts its delay where one cell mends the most ends: on the stretch after the select, which the
# port's path shares, so that the port's path carries the registers' delay too and takes more
# than its share of the cycle (specification, section on the merger interface: 2.907 ns inside
# the block). Here every hold repair of the variant, as the flow calls it, is done in this order:
#   1. the port's delay cells at the address pins from an earlier stage are taken off;
#   2. each address pin whose path from the port misses the hold margin gets the port's own
#      delay cell at the pin, sized to that pin's lack; then each register path that still
#      misses gets its cell on its own branch, before the first gate that joins it to the port;
#   3. the flow's hold repair runs as it is;
#   4. the delay cells that it put on nets that carry both the port and a register are taken
#      off, cells there that it made into delay cells get their masters back, and step 2 runs
#      again for what that leaves.
# Design and setup repair run as the flow has them, with step 4's check of masters after them.

# Driving instance of a net, if it is a combinational cell
proc merger_comb_driver {net registers} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $registers [plain_name $inst]]} {
            return NULL
        }
        return $inst
    }
    return NULL
}

# The nets that carry both the merger read port and a register towards a queue bank's address
# pins: the fan-in cone of those pins, cut at registers and ports, in which a net is held if the
# port reaches it and so does a register. The port's own branch and each register's own branch
# up to the first gate that joins them stay free, and so do the other inputs of the select.
proc merger_stretch_nets {} {
    global queue_sram_pattern
    set block [ord::get_db_block]
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    # Fan-in cone of the address pins
    set cone [dict create]
    set work {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $queue_sram_pattern [plain_name $inst]]} continue
        foreach iterm [$inst getITerms] {
            if {[string match {A_ADDR*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend work [$iterm getNet]
            }
        }
    }
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[dict exists $cone [$net getName]]} continue
        dict set cone [$net getName] $net
        set driver [merger_comb_driver $net $registers]
        if {$driver eq "NULL"} continue
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend work [$pin getNet]
            }
        }
    }
    # Nets of the cone that the port reaches, and those that a register reaches
    set port_net [[$block findBTerm merger_read] getNet]
    set reached(port) [dict create]
    set reached(register) [dict create]
    dict for {name net} $cone {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $registers [plain_name [$iterm getInst]]]} {
                lappend starts(register) $net
            }
        }
    }
    set starts(port) [list $port_net]
    foreach kind {port register} {
        set work $starts($kind)
        while {[llength $work]} {
            set net [lindex $work end]
            set work [lrange $work 0 end-1]
            if {![dict exists $cone [$net getName]] || [dict exists $reached($kind) [$net getName]]} continue
            dict set reached($kind) [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $registers [plain_name $inst]]} continue
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend work [$pin getNet]
                    }
                }
            }
        }
    }
    set nets {}
    dict for {name net} $cone {
        if {[dict exists $reached(port) $name] && [dict exists $reached(register) $name]} {
            lappend nets $net
        }
    }
    puts "Merger hold: [dict size $cone] nets in the address pins' cone, [dict size $reached(port)] reached by the port,\
[dict size $reached(register)] by a register"
    return $nets
}

# Delay cells for the branches, by the hold delay that a branch still lacks at the fast corner
set merger_delay_cells {0.08 sg13g2_dlygate4sd1_1 0.13 sg13g2_dlygate4sd2_1 1e9 sg13g2_dlygate4sd3_1}
set merger_pads 0

# Pad what misses hold at a queue bank's address pins, in rounds, one cell per pin and round.
# The port's own lack is padded at the address pin, since each pin's port path needs its own
# amount and the nets of the port before the select are shared by all 16 pins. What a register's
# path still lacks then is padded on its branch: at the input pin of the first cell on the path
# whose output carries the port and a register, or at the address pin where no such cell is on
# the path.
proc pad_merger_branches {margin} {
    global queue_sram_pattern merger_delay_cells merger_pads
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $queue_sram_pattern [plain_name $inst]]} continue
        foreach iterm [$inst getITerms] {
            if {[string match {A_ADDR*} [[$iterm getMTerm] getName]]} {
                lappend pins [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    set padded(port) 0
    set padded(register) 0
    for {set round 1} {$round <= 12} {incr round} {
        # The port's paths first, then the registers' with the port's pads in
        set need [dict create]
        set kind port
        foreach end [find_timing_paths -path_delay min -from [get_ports merger_read] -to $pins -slack_max $margin \
                -group_path_count 10000 -endpoint_path_count 1] {
            dict set need [get_full_name [get_property $end endpoint]] [expr {$margin - [get_property $end slack]}]
        }
        if {![dict size $need]} {
            set kind register
            set held [dict create]
            foreach net [merger_stretch_nets] {
                dict set held [$net getName] 1
            }
            set address [dict create]
            foreach pin $pins {
                dict set address [get_full_name $pin] 1
            }
            foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
                    -endpoint_path_count 50] {
                set slack [get_property $end slack]
                set points [lmap point [get_property $end points] { get_property $point pin }]
                set pad [lindex $points end]
                # An end elsewhere is padded at its own pin, where its path passes a net that carries
                # the port, as after the repair's cells there were taken off; other ends are the repair's
                if {![dict exists $address [get_full_name $pad]]} {
                    set through 0
                    foreach pin $points {
                        if {[get_property $pin is_port]} continue
                        set net [[sta::sta_to_db_pin $pin] getNet]
                        if {$net ne "NULL" && [dict exists $held [$net getName]]} {
                            set through 1
                            break
                        }
                    }
                    if {!$through || [get_property $pad is_port]} continue
                    set lack [expr {$margin - $slack}]
                    set name [get_full_name $pad]
                    if {![dict exists $need $name] || [dict get $need $name] < $lack} {
                        dict set need $name $lack
                    }
                    continue
                }
                for {set i 1} {$i < [llength $points]} {incr i} {
                    set pin [lindex $points $i]
                    if {[get_property $pin direction] ne "output"} continue
                    set net [[sta::sta_to_db_pin $pin] getNet]
                    if {$net ne "NULL" && [dict exists $held [$net getName]]} {
                        set pad [lindex $points [expr {$i - 1}]]
                        break
                    }
                }
                set name [get_full_name $pad]
                set lack [expr {$margin - $slack}]
                if {![dict exists $need $name] || [dict get $need $name] < $lack} {
                    dict set need $name $lack
                }
            }
        }
        if {![dict size $need]} break
        dict for {name lack} $need {
            foreach {limit cell} $merger_delay_cells {
                if {$lack <= $limit} break
            }
            incr merger_pads
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -buffer_name merger_hold_$merger_pads -net_name merger_hold_net_$merger_pads
            incr padded($kind)
        }
    }
    puts "Merger hold: $padded(port) delay cells at the address pins for the port's own paths and $padded(register)\
on the registers' branches, in [expr {$round - 1}] rounds"
}

# Cells that drive the nets that carry the port and a register, with their masters
proc merger_stretch_drivers {} {
    set drivers [dict create]
    foreach net [merger_stretch_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [plain_name [$iterm getInst]] [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    return $drivers
}

# Give the cells there that a repair made into delay cells their masters back
proc merger_restore_drivers {drivers step} {
    set resized 0
    dict for {name master} $drivers {
        set inst [db_inst $name]
        if {$inst eq "NULL"} continue
        set now [[$inst getMaster] getName]
        if {$now ne $master && [regexp {^sg13g2_dlygate} $now]} {
            replace_cell $name $master
            puts "Merger hold: $step made $name a $now, back to $master"
            incr resized
        }
    }
    return $resized
}

# The repairs in the order of the header
if {[info commands merger_repair_timing_unpadded] eq ""} {
    rename repair_timing merger_repair_timing_unpadded
    rename repair_design merger_repair_design_unpadded
}
proc repair_design {args} {
    set drivers [merger_stretch_drivers]
    set status [catch {uplevel 1 [list merger_repair_design_unpadded {*}$args]} result options]
    if {!$status} {
        merger_restore_drivers $drivers "design repair"
    }
    return -options $options $result
}
proc repair_timing {args} {
    set drivers [merger_stretch_drivers]
    if {"-hold" ni $args} {
        set status [catch {uplevel 1 [list merger_repair_timing_unpadded {*}$args]} result options]
        if {!$status} {
            merger_restore_drivers $drivers "setup repair"
        }
        return -options $options $result
    }
    set margin 0.0
    set index [lsearch -exact $args -hold_margin]
    if {$index >= 0} {
        set margin [lindex $args [expr {$index + 1}]]
    }
    # The port's pads of an earlier stage were sized on other parasitics: take them off first
    set held [dict create]
    foreach net [merger_stretch_nets] {
        dict set held [$net getName] 1
    }
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^merger_hold_} [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $held [[$iterm getNet] getName]]} {
                lappend names [plain_name $inst]
            }
        }
    }
    puts "Merger hold: [llength $names] delay cells of the port's paths from an earlier repair taken off"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    pad_merger_branches $margin
    set drivers [merger_stretch_drivers]
    set status [catch {uplevel 1 [list merger_repair_timing_unpadded {*}$args]} result options]
    if {$status} {
        return -options $options $result
    }
    set held [dict create]
    foreach net [merger_stretch_nets] {
        dict set held [$net getName] 1
    }
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold} [$inst getName]] || ![regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $held [[$iterm getNet] getName]]} {
                lappend names [plain_name $inst]
            }
        }
    }
    set resized [merger_restore_drivers $drivers "hold repair"]
    puts "Merger hold: hold repair put [llength $names] cells on nets that carry the port and a register,\
and made $resized cells there into delay cells"
    if {[llength $names] || $resized} {
        foreach name $names {
            if {[db_inst $name] eq "NULL"} {
                error "merger hold: no instance $name"
            }
        }
        if {[llength $names]} {
            remove_buffers {*}$names
        }
        pad_merger_branches $margin
    }
    return -options $options $result
}
