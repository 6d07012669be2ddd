# Detailed routing and fill

# Fill the rows before routing, so that the router sees the final cells
filler_placement $filler_cells
connect_supplies
check_placement

set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set markers [count_markers $report_dir/route_drc.rpt]
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
puts "Routing: $markers violations, $antennas antenna violations"

hold_lane_registers 0
