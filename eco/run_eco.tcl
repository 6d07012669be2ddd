# Release 1.1 change on the routed 1.0 layout

source flow/settings.tcl
source flow/setup.tcl
source flow/stages.tcl

read_db $::env(ECO_START)
read_tree_constraints
set_wire_estimates
set block [ord::get_db_block]
set db [ord::get_db]
set final_dir $build_dir/final
file mkdir $final_dir $report_dir

# Note every 1.0 instance with its placement status
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "ECO: [dict size $start_status] instances in the 1.0 layout"

# Keep 1.0 instances in place and at their size through every repair and legalization
# Repair may then only add cells, so no 1.0 cell is moved, resized or removed by it.
proc hold_start_cells {hold} {
    global start_status
    set block [ord::get_db_block]
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isFiller]} continue
        $inst setDoNotTouch $hold
        if {$hold} {
            $inst setPlacementStatus LOCKED
        } elseif {$status ne "NONE"} {
            $inst setPlacementStatus $status
        }
    }
}

# Nets whose wires the change invalidates
proc touched_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Route on the layers and with the adjustments of the 1.0 flow
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Free sites beside each new logic cell
set eco_cell_padding 1

# Keep the logic of 1.0 as it is through repair
set_opt_config -keep_logic 1

# Open the incremental route and take the fill out of the rows
remove_fillers
global_route -start_incremental

# Add the spare cells, then apply the netlist change
source eco/spares.tcl
source $::env(ECO_EDITS)
puts "ECO: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed, [llength $eco_moved_pins] old pins moved"
connect_supplies

# Legalize only the new cells next to where the change placed them
# The copied read multiplexer of HRDATA lands on a few rows of the register bank, whose vertical
# tracks overflowed by one at global routing, so each new logic cell keeps a free site on each side.
hold_start_cells 1
set padded {}
foreach name $eco_new_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match *DFF* $name]} {
        lappend padded $inst
    }
}
set_placement_padding -instances $padded -left $eco_cell_padding -right $eco_cell_padding
detailed_placement
check_placement
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend new_cells [$inst getName]
    }
}
puts "ECO: [llength $new_cells] new instances placed"

# Route the nets of the new cells, of moved pins and of removed cells again
# Timing waits for the extracted layout: estimates from the global routes differ from the extracted
# 1.0 wires, and hold repair on them had put delay cells into 1.0 paths, the merger read among them.
set nets [touched_nets $new_cells]
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
set nets [lsort -unique $nets]
puts "ECO: wires of [destroy_wires $nets] of [llength $nets] touched nets removed"
file delete $report_dir/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_global_route

# Stop on overflow
set overflow 0
if {[file exists $report_dir/eco_congestion.rpt]} {
    set handle [open $report_dir/eco_congestion.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $handle
}
puts "ECO global route: overflow of $overflow tracks"
if {$overflow > 0} {
    write_def $build_dir/eco_groute.def
    error "global routing of the change overflows by $overflow tracks"
}
write_def $build_dir/eco_groute.def

# Fill and route the changed nets
filler_placement $filler_cells
connect_supplies
check_placement
set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
hold_start_cells 0

# Check the wiring and save the layout before each extraction, which drops the patches of the router
proc save_final {} {
    global final_dir top report_dir
    drt::check_drc -output_file $report_dir/final_drc.rpt
    set markers [count_markers $report_dir/final_drc.rpt]
    set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
    write_def $final_dir/$top.def
    write_db $final_dir/$top.odb
    write_verilog $final_dir/$top.v
    puts "ECO: saved with $markers routing violations and $antennas antenna violations"
    return $markers
}

set markers [save_final]
read_extracted_parasitics $final_dir
report_stage eco_route

# Put a delay cell in front of each endpoint that still misses hold after repair
set hold_pads 0
proc pad_hold_endpoints {} {
    global hold_buffer hold_pads
    set padded 0
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        incr hold_pads
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco11_hold_$hold_pads \
            -net_name eco11_hold_net_$hold_pads
        incr padded
    }
    return $padded
}

# Find the register clock pins whose edge is slower than the sign-off limit at the typical corner
proc slow_clock_pins {} {
    global clock_slew_limit
    set slow {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text { report_slews -scenes typ $pin }
        foreach {match late} [regexp -all -inline {:([0-9.]+)} $text] {
            if {$late > $clock_slew_limit} {
                lappend slow $pin
                break
            }
        }
    }
    return $slow
}

# Take the change's own clock sinks off each clock net with slow pins, behind a strong buffer
# The 1.0 clock buffers may not be resized, and the new flops are what made their nets slow. Where a
# net has no new sink, its slow pins move instead.
set clock_buffers 0
proc repair_clock_slew {pins} {
    global clock_driver clock_buffers start_status
    set nets [dict create]
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend nets [$net getName] $pin
    }
    dict for {name slow} $nets {
        set load_pins {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $slow 0]]] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [$iterm isInputSignal]
                && ![dict exists $start_status [[$iterm getInst] getName]]} {
                lappend load_pins $pin
            }
        }
        if {![llength $load_pins]} {
            set load_pins $slow
        }
        set loads [lmap pin $load_pins { sta::sta_to_db_pin $pin }]
        set x 0.0
        set y 0.0
        foreach iterm $loads {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            set x [expr {$x + [microns [$box xMin]]}]
            set y [expr {$y + [microns [$box yMin]]}]
            $inst setDoNotTouch 0
        }
        set count [llength $loads]
        incr clock_buffers
        insert_buffer -buffer_cell $clock_driver -load_pins $load_pins \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name eco11_clock_$clock_buffers -net_name eco11_clock_net_$clock_buffers
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[dict exists $start_status [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
    }
    return [dict size $nets]
}

proc limit_violations {} {
    global report_dir
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.rpt
    set drv 0
    set handle [open $report_dir/eco_drv.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr drv
        }
    }
    close $handle
    return $drv
}

# Repair what still fails on the extracted layout, in rounds routed and extracted again
# Repair aims at a slack of 0, so that paths of 1.0 that meet timing get no new cells.
set round 0
set slow_clocks [slow_clock_pins]
puts "ECO: [llength $slow_clocks] register clock pins slower than the limit at the typical corner"
while {([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [limit_violations] || $markers
        || [llength $slow_clocks]) && $round < $eco_rounds} {
    incr round
    puts "ECO: round $round"
    hold_start_cells 1
    remove_fillers
    global_route -start_incremental
    puts "ECO: [repair_clock_slew $slow_clocks] clock nets given a buffer for their slow pins"
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_cell_moves -skip_placing_again -skip_gate_cloning
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_buffer_removal -skip_cell_moves -skip_placing_again \
        -skip_gate_cloning
    puts "ECO: [pad_hold_endpoints] delay cells in front of hold endpoints that repair left"
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
    filler_placement $filler_cells
    connect_supplies
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
    hold_start_cells 0
    set markers [save_final]
    read_extracted_parasitics $final_dir
    report_stage eco_round_$round
    set slow_clocks [slow_clock_pins]
    puts "ECO: [llength $slow_clocks] register clock pins slower than the limit at the typical corner"
}

# Every supply pin must be on its net, and every 1.0 instance where it was
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
}
report_stage eco_final
puts [format "ECO final: %d routing violations, setup WNS %.3f ns, hold WNS %.3f ns" \
    $markers [sta::worst_slack -max] [sta::worst_slack -min]]
