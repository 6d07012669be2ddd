# Placed layout timing

source compact/settings.tcl
source flow/setup.tcl
source flow/stages.tcl

proc fail {text} {
    puts "FAIL placed_timing: $text"
    exit 1
}

# Choose the stage
set stage spares
if {[info exists ::env(PLACED_STAGE)]} {
    set stage $::env(PLACED_STAGE)
}
set stages {floorplan place spares cts groute route eco final}
if {$stage ni $stages} {
    fail "PLACED_STAGE must be one of $stages, not '$stage'"
}
set def_file $build_dir/$stage/$top.def
if {![file exists $def_file]} {
    fail "no layout for the $stage stage ($def_file)"
}
file mkdir $report_dir

# Load the layout and its constraints
# Layouts from the clock tree on are timed with propagated clocks and the SRAM hold margin of the flow
puts "Placed timing $stage: reading $def_file"
if {[catch {read_def $def_file} message]} {
    fail "cannot read $def_file: $message"
}
if {[lsearch $stages $stage] >= [lsearch $stages cts]} {
    read_tree_constraints
    set clock_mode propagated
} else {
    read_flow_constraints
    set clock_mode ideal
}
set_wire_estimates
estimate_parasitics -placement
puts "Placed timing $stage: constraints read with $clock_mode clocks, parasitics estimated from placement"

# Read the period and the limit
set period [get_property [get_clocks core_clk] period]
set wns_limit [expr {-0.05 * $period}]
if {[info exists ::env(PLACED_WNS_LIMIT)]} {
    set wns_limit $::env(PLACED_WNS_LIMIT)
}
if {![string is double -strict $wns_limit]} {
    fail "PLACED_WNS_LIMIT must be a number of ns, not '$wns_limit'"
}

# Time setup at the slow corner
set wns [sta::worst_slack -max -scene slow]
set tns [sta::total_negative_slack -max -scene slow]
if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    fail "no setup slack at the slow corner (WNS '$wns', TNS '$tns')"
}
set wns_share [expr {100.0 * $wns / $period}]
puts [format "Placed timing %s: slow corner setup WNS %.3f ns, TNS %.3f ns" $stage $wns $tns]

# Find the SRAM instances
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram_names [plain_name $inst] 1
    }
}
if {![dict size $sram_names]} {
    fail "no SRAM instances in $def_file"
}

# Find the worst path to every endpoint
puts "Placed timing $stage: finding the worst setup path to every endpoint"
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
if {![llength $path_ends]} {
    fail "no setup paths at the slow corner"
}

# Sort the paths into classes
# A path goes in the first class that fits, in the order of the list
set classes {ports {SRAM pins} lane crossings other}
foreach class $classes {
    set members($class) {}
}
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    if {![string is double -strict $slack] || $start_pin eq "NULL" || $end_pin eq "NULL"} {
        fail "a setup path does not give its slack, startpoint and endpoint"
    }
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $path_end $side]
        lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    }
    lassign $clocks launch capture
    set start_inst [expr {[get_property $start_pin is_port] ? "" : [file dirname $start]}]
    set end_inst [expr {[get_property $end_pin is_port] ? "" : [file dirname $end]}]
    if {$start_inst eq "" || $end_inst eq ""} {
        set class ports
    } elseif {[dict exists $sram_names $start_inst] || [dict exists $sram_names $end_inst]} {
        set class {SRAM pins}
    } elseif {[string match {g_lane\[*} $start_inst] || [string match {g_lane\[*} $end_inst]} {
        set class lane
    } elseif {$launch ne $capture} {
        set class crossings
    } else {
        set class other
    }
    lappend members($class) [list $slack $start $end $launch $capture]
}
puts "Placed timing $stage: [llength $path_ends] endpoints sorted into classes"

# Write the worst paths of each class
set class_file $report_dir/${stage}_paths_by_class.rpt
set report [open $class_file w]
puts $report "Worst setup paths by class, $stage stage, slow corner, $clock_mode clocks, parasitics estimated from placement"
puts $report "Each row is the worst path to one endpoint, and each path is in the first class that fits:"
puts $report "ports, SRAM pins, lane, crossings, other."
puts $report [format "Setup WNS %.4f ns, TNS %.4f ns, %d endpoints" $wns $tns [llength $path_ends]]
set summary {}
foreach class $classes {
    set rows [lsort -real -index 0 $members($class)]
    set listed [lrange $rows 0 9]
    puts $report ""
    if {![llength $rows]} {
        puts $report "$class: no path"
        lappend summary "Placed timing $stage $class: no path among [llength $path_ends] endpoints"
        continue
    }
    puts $report "$class: [llength $rows] endpoints, worst [llength $listed]"
    puts $report [format "%9s  %-10s  %-10s  %-60s  %s" slack launch capture startpoint endpoint]
    foreach row $listed {
        lassign $row slack start end launch capture
        puts $report [format "%9.4f  %-10s  %-10s  %-60s  %s" $slack $launch $capture $start $end]
    }
    lappend summary [format "Placed timing %s %s: worst setup slack %.3f ns, %d paths listed" $stage $class \
        [lindex $rows 0 0] [llength $listed]]
}
close $report
puts [join $summary \n]
puts "Placed timing $stage: paths by class in $class_file"

# Find the merger port and the queue address pins
set port [get_ports -quiet merger_read]
set address_pins [get_pins -quiet {u_queue.g_bank[*].u_bank.u_sram.u_macro/A_ADDR[*]}]
if {$port eq "" || ![llength $address_pins]} {
    fail "no merger_read port or no address pins on the queue SRAMs"
}
set address_names [lsort -dictionary [lmap pin $address_pins { get_full_name $pin }]]
set banks [lsort -unique [lmap name $address_names { file dirname $name }]]
if {[llength $banks] != 2} {
    fail "address pins on [llength $banks] queue SRAMs, not 2"
}

# Time the merger read path to every address pin
# The delay in the block runs from the end of the external delay, so it includes the port's driving cell.
# The report command goes in as a list, because with_output_to_variable runs its body in a scope of its own.
puts "Placed timing $stage: timing merger_read to [llength $address_names] address pins"
set rows {}
foreach name $address_names {
    with_output_to_variable text [list report_checks -from $port -to [get_pins $name] -path_delay max -scenes slow \
        -format full -digits 4]
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $text -> input_delay start]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        fail "the setup report from merger_read to $name does not parse"
    }
    lappend rows [list $name $slack [expr {$arrival - $start}] $input_delay [expr {$period - $input_delay}]]
}

# Write the table
set worst [lindex [lsort -real -index 1 $rows] 0]
set longest [lindex [lsort -real -decreasing -index 2 $rows] 0]
set share [lindex $worst 4]
set merger_file $report_dir/${stage}_merger_estimate.rpt
set report [open $merger_file w]
puts $report "Merger read path into the queue SRAM address pins, $stage stage, slow corner, $clock_mode clocks,"
puts $report "parasitics estimated from placement"
puts $report ""
puts $report [format "%-52s %9s %9s %9s %9s" pin "setup" "delay" "external" "share"]
foreach row $rows {
    puts $report [format "%-52s %9.4f %9.4f %9.4f %9.4f" {*}$row]
}
puts $report ""
puts $report [format "Longest delay in the block %.4f ns at %s" [lindex $longest 2] [lindex $longest 0]]
puts $report [format "Worst setup slack %.4f ns at %s" [lindex $worst 1] [lindex $worst 0]]
puts $report [format "The block's share is %.4f ns (%.4f ns period, %.4f ns outside)" $share $period [lindex $worst 3]]
close $report
puts [format "Merger path estimate %s: longest delay in the block %.3f ns of %.3f ns share at slow, setup slack %.3f ns" \
    $stage [lindex $longest 2] $share [lindex $worst 1]]
puts "Placed timing $stage: merger table in $merger_file"

# Judge the worst slack
puts [format "Placed timing %s: setup WNS %.3f ns (%.1f%% of the period), TNS %.3f ns" $stage $wns $wns_share $tns]
set verdict [expr {$wns >= $wns_limit ? "PASS" : "FAIL"}]
puts [format "%s placed_timing: %s setup WNS %.3f ns against a limit of %.3f ns at slow" $verdict $stage $wns $wns_limit]
if {$verdict eq "FAIL"} {
    exit 1
}
