# Detailed routing with the spare inputs kept reachable

# Fill the rows before routing, so that the router sees the final cells
filler_placement $filler_cells
connect_supplies
check_placement
set_thread_count $route_threads
set block [ord::get_db_block]

# Take the spare inputs off their tie nets and keep Metal2 and Metal3 over each spare cell free
# A later metal fix reaches a spare input through a Via1 on its pin and a wire on Metal2 or Metal3, so
# no other net may run there; the tie nets, which such a fix cuts anyway, are routed in a second pass.
set ties {}
set keepouts {}
set held {}
set margin [dbu $spare_keepout_margin]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_} [$inst getName]] || [regexp {_tielo_} [$inst getName]]} continue
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ties $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    set box [$inst getBBox]
    foreach layer $spare_keepout_layers {
        lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    }
}
puts "Spares: [expr {[llength $ties] / 2}] inputs taken off their tie nets, [llength $keepouts] keep-outs"
detailed_route -output_drc $report_dir/route_drc_first.rpt -verbose 1
puts "Routing: [count_markers $report_dir/route_drc_first.rpt] violations in the pass without the tie nets"

# Route the tie nets to the spare inputs, with the keep-outs gone
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach {iterm net} $ties {
    $iterm connect $net
}
foreach inst $held {
    $inst setDoNotTouch 1
}
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set markers [count_markers $report_dir/route_drc.rpt]
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
puts "Routing: $markers violations, $antennas antenna violations"

hold_lane_registers 0
