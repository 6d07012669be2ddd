# Fast grade global routing

set block [ord::get_db_block]
set db [ord::get_db]
hold_lane_registers 1

# Put a diode beside each input port
# The abstract of the block has no antenna values, so the chip cannot see the gates behind an input
set diode_master [$db findMaster $antenna_cell]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
    [$diode findITerm A] connect [$bterm getNet]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
connect_supplies
detailed_placement
check_placement
puts "Antenna: $diodes diodes at the input ports"

# Keep Metal1 wires off the SRAM edges
# The router spaces wires from the Metal1 obstruction of an SRAM as from a narrow shape, but the
# SRAM's own Metal1 is wide and needs 0.22 um (M1.e).
set metal1 [[$db getTech] findLayer Metal1]
set ring [dbu $sram_metal1_ring]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $ring}]
    set y0 [expr {[$box yMin] - $ring}]
    set x1 [expr {[$box xMax] + $ring}]
    set y1 [expr {[$box yMax] + $ring}]
    odb::dbObstruction_create $block $metal1 $x0 $y0 $x1 [$box yMin]
    odb::dbObstruction_create $block $metal1 $x0 [$box yMax] $x1 $y1
    odb::dbObstruction_create $block $metal1 $x0 $y0 [$box xMin] $y1
    odb::dbObstruction_create $block $metal1 [$box xMax] $y0 $x1 $y1
}

# Route on Metal1 to Metal5, with the lower layers kept lighter
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Route without weights for critical nets, which hold the timing-critical nets to the shortest way past
# the north-west corner of queue bank 1. With them the grade's first routes kept five tracks of overflow
# there, against one without them at the same setup slack. The setting holds for the incremental routes
# below too.
# Remove the report of an earlier route, since the router writes none when there is no overflow
file delete $report_dir/congestion.rpt
global_route -allow_congestion -critical_nets_percentage 0 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair timing on the global routes and route the changes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete $report_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_repair

# Stop before detailed routing on overflow, or unless setup is nearly met
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
    set handle [open $report_dir/congestion.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $handle
    puts "Global route: overflow of $overflow tracks, see $report_dir/congestion.rpt"
} else {
    puts "Global route: overflow of 0 tracks, the router wrote no congestion report"
}
if {$overflow > $route_overflow_limit} {
    error "global route overflows by $overflow tracks, more than $route_overflow_limit"
}
set wns [sta::worst_slack -max]
if {$wns < $route_setup_limit} {
    error [format "setup slack %.3f ns at global route is below %.3f ns, see %s" $wns $route_setup_limit \
        $report_dir/global_route_repair_checks.rpt]
}

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antennas [check_antennas -report_file $report_dir/global_route_antenna.rpt]
puts "Antenna: $antennas violations left on the global routes"
