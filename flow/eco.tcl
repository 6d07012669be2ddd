# Engineering change on the routed layout

set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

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

# Time the routed layout on extracted parasitics
set markers [save_final]
read_extracted_parasitics $final_dir
report_stage route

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

# Give the clock nets of those pins the strongest buffer as driver, or a buffer of their own where
# the driver is the strongest already
set clock_buffers 0
proc repair_clock_slew {pins} {
    global clock_driver clock_buffers
    set changed {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[$inst getName] in $changed} continue
            if {[regexp {^sg13g2_buf_} $master] && $master ne $clock_driver} {
                replace_cell [$inst getName] $clock_driver
                lappend changed [$inst getName]
            } else {
                set box [[$iterm getInst] getBBox]
                incr clock_buffers
                insert_buffer -buffer_cell $clock_driver -load_pins $pin \
                    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                    -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
                lappend changed eco_clock_$clock_buffers
            }
        }
    }
    return [llength $changed]
}

# Repair what fails in rounds, each routed and extracted again
proc eco_needed {} {
    global report_dir slow_clocks
    set drv 0
    set handle [open $report_dir/eco_drv.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr drv
        }
    }
    close $handle
    set slow_clocks [slow_clock_pins]
    puts "ECO: [llength $slow_clocks] register clock pins slower than the limit at the typical corner"
    expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $drv || [llength $slow_clocks]}
}

# Put a delay cell in front of each endpoint that still misses hold after repair
set hold_pads 0
proc pad_hold_endpoints {} {
    global hold_buffer hold_pads
    set padded 0
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        incr hold_pads
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold_$hold_pads -net_name eco_hold_net_$hold_pads
        incr padded
    }
    return $padded
}

set round 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.rpt
while {[eco_needed] && $round < $eco_rounds} {
    incr round
    puts "ECO: round $round"
    hold_lane_registers 1
    remove_fillers
    global_route -start_incremental
    puts "ECO: [repair_clock_slew $slow_clocks] clock buffers made stronger or added"
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    puts "ECO: [pad_hold_endpoints] delay cells in front of hold endpoints that repair left"
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
    set_thread_count $route_threads
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    filler_placement $filler_cells
    connect_supplies
    hold_lane_registers 0
    set markers [save_final]
    read_extracted_parasitics $final_dir
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.rpt
}

# Every supply pin must be on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are on no net"
}

report_stage eco
puts "ECO: $round rounds, $markers routing violations"
