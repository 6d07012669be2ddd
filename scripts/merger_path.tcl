# Merger read path into the candidate queue SRAMs

source flow/settings.tcl

proc fail {text} {
    puts "FAIL merger path: $text"
    exit 1
}

# Choose the corner and the report file
set corner slow
if {[info exists ::env(MERGER_CORNER)]} {
    set corner $::env(MERGER_CORNER)
}
if {$corner ni $corners} {
    fail "MERGER_CORNER must be one of $corners"
}
set report_file $report_dir/merger_path_$corner.rpt
if {[info exists ::env(MERGER_REPORT)]} {
    set report_file $::env(MERGER_REPORT)
}
set spef $build_dir/final/$top.$corner.spef

# Load the final layout in this corner
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build_dir/final/$top.odb
set ::clock_tree_built 1
read_sdc $constraints_func
set_propagated_clock [all_clocks]
if {![file exists $spef]} {
    fail "no parasitics for the $corner corner ($spef)"
}
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}

# Find the port and the address pins
set port [get_ports -quiet merger_read]
set pins [get_pins -quiet {u_queue.g_bank[*].u_bank.u_sram.u_macro/A_ADDR[*]}]
if {$port eq "" || ![llength $pins]} {
    fail "no merger_read port or no address pins on the queue SRAMs"
}
set period [get_property [get_clocks core_clk] period]

# Time one path from the report, with the start of the external delay and the arrival at the pin
proc merger_path {pin side} {
    with_output_to_variable text {
        report_checks -from [get_ports merger_read] -to $pin -path_delay $side -format full -digits 4
    }
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $text -> input_delay start]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        fail "no timed $side path from merger_read to [get_full_name $pin]"
    }
    list $slack [expr {$arrival - $start}] $input_delay $text
}

# Time every address pin
set report [open $report_file w]
puts $report "Merger read path into the candidate queue SRAMs at the $corner corner"
puts $report ""
puts $report "The delay inside the block runs from the end of the external delay (clock reference and input delay)"
puts $report "to the SRAM pin, so it includes the driving cell of the port."
puts $report ""
puts $report [format "%-52s %9s %9s %9s %9s" pin "setup" "delay" "hold" "delay"]

set worst {}
set longest {}
set shortest {}
foreach pin [lsort -dictionary [lmap pin $pins { get_full_name $pin }]] {
    lassign [merger_path [get_pins $pin] max] setup_slack late_delay input_delay late_text
    lassign [merger_path [get_pins $pin] min] hold_slack early_delay
    puts $report [format "%-52s %9.4f %9.4f %9.4f %9.4f" $pin $setup_slack $late_delay $hold_slack $early_delay]
    if {![llength $worst] || $setup_slack < [lindex $worst 1]} {
        set worst [list $pin $setup_slack $late_delay $input_delay $late_text]
    }
    if {![llength $longest] || $late_delay > [lindex $longest 1]} {
        set longest [list $pin $late_delay]
    }
    if {![llength $shortest] || $hold_slack < [lindex $shortest 1]} {
        set shortest [list $pin $hold_slack $early_delay]
    }
}

# Compare with the block's share of the period
lassign $worst pin setup_slack late_delay input_delay late_text
set budget [expr {$period - $input_delay}]
puts $report ""
puts $report [format "The block's share of the period is %.3f ns (%.3f ns period, %.3f ns outside)." $budget $period \
    $input_delay]
puts $report ""
puts $report "Worst setup path"
puts $report $late_text
close $report

puts [format "Merger path %s: setup slack %.3f ns at %s, delay in the block %.3f ns of %.3f ns" \
    $corner $setup_slack $pin $late_delay $budget]
puts [format "Merger path %s: longest delay in the block %.3f ns at %s" $corner [lindex $longest 1] [lindex $longest 0]]
puts [format "Merger path %s: hold slack %.3f ns at %s, delay in the block %.3f ns" $corner [lindex $shortest 1] \
    [lindex $shortest 0] [lindex $shortest 2]]
puts "Merger path: report in $report_file"

# Judge the longest delay against the block's share
set verdict [expr {[lindex $longest 1] <= $budget ? "PASS" : "FAIL"}]
puts [format "%s merger_budget: longest delay in the block %.3f ns, share %.3f ns at the %s corner" $verdict \
    [lindex $longest 1] $budget $corner]
if {$verdict eq "FAIL"} {
    exit 1
}
