# Repair and reports

# Keep the lane registers at their size, so that none grows out of its site
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement
puts "Repair: design rules repaired"

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
puts "Repair: setup repaired"

# Release the lane registers to later steps, still fixed in place
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 0
    }
}

# Slow-corner timing after placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow -fields {slew capacitance fanout} \
    > $report_dir/place_checks.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast > $report_dir/place_hold.rpt
report_wns > $report_dir/place_wns.rpt
report_worst_slack -max >> $report_dir/place_wns.rpt
report_worst_slack -min >> $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area > $report_dir/place_area.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "Placement: worst slack %.3f ns, TNS %.3f ns" $wns $tns]

# List the worst paths by start and end point
set handle [open $report_dir/place_checks.rpt]
set paths [open $report_dir/place_worst_paths.rpt w]
puts $paths [format "%-8s %-60s %s" slack startpoint endpoint]
while {[gets $handle line] >= 0} {
    regexp {^Startpoint: (\S+)} $line -> startpoint
    regexp {^Endpoint: (\S+)} $line -> endpoint
    if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
        puts $paths [format "%-8s %-60s %s" $slack $startpoint $endpoint]
    }
}
close $handle
close $paths

# Fanout left on the scan enable after buffering
puts "Scan: scan_en port drives [llength [$scan_en_net getITerms]] pins"
