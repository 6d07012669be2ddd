# Trial timing of the fast grade at placement

source fast/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
source fast/sram_latency.tcl

proc fail {text} {
    puts "FAIL trial_timing: $text"
    exit 1
}

# Load the placed layout
set stage place
if {[info exists ::env(TRIAL_STAGE)]} {
    set stage $::env(TRIAL_STAGE)
}
set def_file $build_dir/$stage/$top.def
if {![file exists $def_file]} {
    fail "no layout for the $stage stage ($def_file)"
}
file mkdir $report_dir
read_def $def_file
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_wire_estimates
estimate_parasitics -placement

apply_sram_latencies
puts "Trial timing $stage: ideal clocks, placement wires"

# Name the unit of an instance or port
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] == 1} {
        return ports
    }
    set first [lindex $parts 0]
    if {[string match {g_lane\[*} $first]} {
        return lane
    }
    if {$first eq "u_front_end" && [llength $parts] > 2} {
        return [string range [lindex $parts 1] 2 end]
    }
    return [string range $first 2 end]
}

# Sort the worst path to every endpoint by unit and class
set margin 0.4
if {[info exists ::env(TRIAL_MARGIN)]} {
    set margin $::env(TRIAL_MARGIN)
}
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set counts [dict create]
set worst [dict create]
set rows {}
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_name [expr {[get_property $start_pin is_port] ? $start : [file dirname $start]}]
    set end_name [expr {[get_property $end_pin is_port] ? $end : [file dirname $end]}]
    set start_cell [expr {[get_property $start_pin is_port] ? "" : [get_cells -of_objects $start_pin]}]
    set end_cell [expr {[get_property $end_pin is_port] ? "" : [get_cells -of_objects $end_pin]}]
    if {$start_cell eq "" || $end_cell eq ""} {
        set class port
    } elseif {[get_property $start_cell ref_name] in $sram_masters || [get_property $end_cell ref_name] in $sram_masters} {
        set class sram
    } else {
        set class register
    }
    set unit [unit_of $end_name]
    if {$unit eq "ports"} {
        set unit [unit_of $start_name]
    }
    set key "$unit $class"
    set kind [expr {$slack < 0.0 ? "failing" : "short"}]
    dict incr counts "$key $kind"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
    lappend rows [list $slack $unit $class $start $end]
}

# Write the table
set table_file $report_dir/trial_${stage}_units.rpt
set report [open $table_file w]
puts $report "Endpoints of the $stage stage below +$margin ns of setup slack at slow, by unit and class"
puts $report "(SRAM clock pins at their planned offsets, ideal register clock, placement wires)"
puts $report ""
puts $report [format "%-20s %-9s %8s %12s %10s" unit class failing "0 to +$margin" worst]
foreach key [lsort [dict keys $worst]] {
    lassign $key unit class
    set failing [expr {[dict exists $counts "$key failing"] ? [dict get $counts "$key failing"] : 0}]
    set short [expr {[dict exists $counts "$key short"] ? [dict get $counts "$key short"] : 0}]
    puts $report [format "%-20s %-9s %8d %12d %10.3f" $unit $class $failing $short [dict get $worst $key]]
}
puts $report ""
puts $report "Worst 60 endpoints"
foreach row [lrange [lsort -real -index 0 $rows] 0 59] {
    puts $report [format "%8.3f  %-10s %-9s %s -> %s" {*}$row]
}
close $report

# Worst setup slack into the registers of each lane stage
set stage_worst [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 5.0] {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[regexp {u_lane\.stage([0-9]+)_} $end -> number]} {
        set slack [get_property $path_end slack]
        if {![dict exists $stage_worst $number] || $slack < [dict get $stage_worst $number]} {
            dict set stage_worst $number $slack
        }
    }
}
set stage_text {}
foreach number [lsort -integer [dict keys $stage_worst]] {
    lappend stage_text [format "%d %.3f" $number [dict get $stage_worst $number]]
}
puts "Trial timing $stage: worst slack into each lane stage [join $stage_text {, }] ns"

# Worst slack from each SRAM's read data and into each group of its input pins, setup at slow and hold at fast
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format "%.3f" [get_property [lindex $paths 0] slack]
}
set sram_file $report_dir/trial_${stage}_srams.rpt
set report [open $sram_file w]
puts $report "SRAM paths of the $stage stage at their planned offsets, ideal register clock, placement wires"
puts $report [format "%-44s %-6s %-12s %8s %8s %8s %8s" SRAM offset check read address enable "data in"]
foreach {master offset} $sram_clock_offsets {
    foreach inst [instances_of $master] {
        set name [plain_name $inst]
        foreach {check scene} {max slow min fast} {
            set read [worst -path_delay $check -scenes $scene -through [get_pins $name/A_DOUT*]]
            set address [worst -path_delay $check -scenes $scene -to [get_pins $name/A_ADDR*]]
            set enable [worst -path_delay $check -scenes $scene -to [get_pins [list $name/A_MEN $name/A_WEN $name/A_REN]]]
            set data [worst -path_delay $check -scenes $scene -to [get_pins $name/A_DIN*]]
            puts $report [format "%-44s %-6.2f %-12s %8s %8s %8s %8s" $name $offset \
                "[expr {$check eq {max} ? {setup} : {hold}}] $scene" $read $address $enable $data]
        }
    }
}
close $report
puts "Trial timing $stage: SRAM paths in $sram_file"

set wns [sta::worst_slack -max -scene slow]
set register_wns 1e9
foreach row $rows {
    if {[lindex $row 2] eq "register"} {
        set register_wns [expr {min($register_wns, [lindex $row 0])}]
    }
}
puts [format "Trial timing %s: setup WNS %.3f ns at slow, %d endpoints below +%.2f ns, worst register path %s" \
    $stage $wns [llength $rows] $margin [expr {$register_wns < 1e9 ? [format %.3f $register_wns] : "above the margin"}]]
puts "Trial timing $stage: table in $table_file"
