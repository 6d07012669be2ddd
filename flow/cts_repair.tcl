# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the mean arrival of the tree
read_tree_constraints
estimate_parasitics -placement
report_stage cts_tree

# Compare the clock arrival at the SRAMs with that at the flops
report_clock_latency -digits 3 > $report_dir/cts_latency.rpt
foreach master $sram_masters {
    foreach inst [instances_of $master] {
        set pin [get_pins [plain_name $inst]/A_CLK]
        with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
        regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        puts "Clock tree: [plain_name $inst] clock arrives at $early to $late ns at the slow corner"
    }
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
hold_lane_registers 0
