# SRAM read and write paths of the routed layout at one corner

source deep/settings.tcl

proc fail {text} {
    puts "FAIL SRAM paths: $text"
    exit 1
}

# Load the final layout in the corner
if {![info exists ::env(PATH_CORNER)] || $::env(PATH_CORNER) ni $corners} {
    fail "set PATH_CORNER to one of $corners"
}
set corner $::env(PATH_CORNER)
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build_dir/final/$top.odb
set ::clock_tree_built 1
read_sdc $constraints_func
set_propagated_clock [all_clocks]
set spef $build_dir/final/$top.$corner.spef
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}

# Worst slack from each SRAM's clock pin and into each group of its input pins
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format "%.3f" [get_property [lindex $paths 0] slack]
}

set report [open $report_dir/sram_paths_$corner.rpt w]
puts $report [format "%-44s %-8s %10s %10s %10s %10s" SRAM corner "read" "address" "enable" "data in"]
foreach master $sram_masters {
    set names [lmap cell [get_cells -hierarchical * -filter "ref_name == $master"] { get_full_name $cell }]
    foreach name [lsort $names] {
        foreach check {max min} {
            set read [worst -path_delay $check -through [get_pins $name/A_DOUT*]]
            set address [worst -path_delay $check -to [get_pins $name/A_ADDR*]]
            set enable [worst -path_delay $check -to [get_pins [list $name/A_MEN $name/A_WEN $name/A_REN]]]
            set data [worst -path_delay $check -to [get_pins $name/A_DIN*]]
            set line [format "%-44s %-8s %10s %10s %10s %10s" $name "$corner [expr {$check eq {max} ? {setup} : {hold}}]" \
                $read $address $enable $data]
            puts $report $line
            puts "SRAM paths: $line"
        }
    }
}
close $report
puts "SRAM paths: report in $report_dir/sram_paths_$corner.rpt"
