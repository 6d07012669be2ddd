# Release 1.2 change on the routed 1.1 layout, by metal only

source flow/settings.tcl
source flow/setup.tcl
source flow/stages.tcl

read_def $::env(METAL_BASE_DEF)
read_tree_constraints
set_wire_estimates
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir $report_dir

# Note every cell with its master and place, and lock it
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "Metal: [dict size $start_cells] cells, all locked"

# Route the new pins to the old wires with the flow's layers and settings
# The router keeps the old wires of every net whose pins its wires still join, and moves a neighbour
# only where a new wire needs its place.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $route_threads
global_route -start_incremental
file delete $report_dir/metal_congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/metal_congestion.rpt

# Stop on overflow, which the router reports in a file only when there is some
set overflow 0
if {[file exists $report_dir/metal_congestion.rpt]} {
    set handle [open $report_dir/metal_congestion.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $handle
}
puts "Metal global route: overflow of $overflow tracks"
if {$overflow > 0} {
    error "global routing of the change overflows by $overflow tracks"
}
detailed_route -output_drc $report_dir/metal_route_drc.rpt -verbose 1

# Every cell where it was, of the same master, and as it was placed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
    if {![dict exists $start_cells $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved || [dict size $start_cells] != [llength [$block getInsts]]} {
    error "$moved cells moved or changed, [expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed"
}

# Check the wiring and save the layout
drt::check_drc -output_file $report_dir/final_drc.rpt
set markers [count_markers $report_dir/final_drc.rpt]
set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
write_def $final_dir/$top.def
write_db $final_dir/$top.odb
write_verilog $final_dir/$top.v
puts "Metal: saved with $markers routing violations and $antennas antenna violations"

# Time the extracted layout, and the paths through the new logic at both corners
read_extracted_parasitics $final_dir
report_stage metal_final
set id_nets [get_nets id_*]
report_checks -path_delay min -through $id_nets -group_path_count 10 -scenes fast > $report_dir/metal_id_hold.rpt
report_checks -path_delay max -through $id_nets -group_path_count 10 -scenes slow > $report_dir/metal_id_setup.rpt
foreach {check scene} {min fast max slow} {
    set worst [lindex [find_timing_paths -path_delay $check -through $id_nets -scenes $scene] 0]
    puts [format "Metal: worst %s slack through the new logic at %s %.3f ns" \
        [expr {$check eq "min" ? "hold" : "setup"}] $scene [get_property $worst slack]]
}
puts [format "Metal final: %d routing violations, %d antenna violations, setup WNS %.3f ns, hold WNS %.3f ns" \
    $markers $antennas [sta::worst_slack -max] [sta::worst_slack -min]]
