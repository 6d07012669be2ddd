# Clock insertion delay and skew

source flow/settings.tcl

proc fail {text} {
    puts "FAIL clock latency: $text"
    exit 1
}

# Choose the corner, the parasitics and the report file
if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni $corners} {
    fail "set CLOCK_CORNER to one of $corners"
}
set corner $::env(CLOCK_CORNER)
set report_file $report_dir/clock_latency_$corner.rpt
if {[info exists ::env(CLOCK_REPORT)]} {
    set report_file $::env(CLOCK_REPORT)
}
set spef $build_dir/final/$top.$corner.spef
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
}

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
puts "Clock latency: loaded $corner with $spef"

# Check the annotation
# SRAM outputs that the design leaves open have no wire in the parasitics, so only drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no summary from the parasitic annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
    if {$net eq ""} {
        if {$object eq ""} {
            lappend loaded $name
        }
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded] || $partial} {
    fail "[llength $loaded] unannotated and $partial partly annotated drivers with loads, first [lindex $loaded 0]"
}
puts "Clock latency: $unannotated unannotated drivers, none with a load"

# Take the arrival midway between early and late, as the port budgets count it
proc arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3} {
        fail "no arrival of the $edge edge at [get_full_name $pin] (early '$early', late '$late')"
    }
    list [expr {($early + $late) / 2.0}] $early $late
}

proc module_of {name} {
    if {[regexp {^([^.]+)\.} $name -> module]} {
        return $module
    }
    return top
}

proc spread {sinks} {
    set times [lmap sink $sinks { lindex $sink 1 }]
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]
}

# Trace the clock path of a sink back to the port
proc clock_path {pin edge} {
    set stages {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            fail "[get_full_name $pin] has no clock net"
        }
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} {
            return [linsert $stages 0 [list [get_full_name $port] port [lindex [arrival $pin $edge] 0] {}]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            fail "no single driver of the clock net [get_full_name $net]"
        }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_inputs [lmap input $inputs { expr {[llength [get_property $input clocks]] ? $input : [continue]} }]
        if {[llength $clock_inputs] != 1} {
            fail "no single clock input on [get_full_name $cell]"
        }
        set output_edge $edge
        if {[get_property $master is_inverter]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set pin [lindex $clock_inputs 0]
        set stages [linsert $stages 0 [list [get_full_name $driver] [get_property $cell ref_name] \
            [lindex [arrival $driver $output_edge] 0] [lindex [arrival $pin $edge] 0]]]
    }
}

set report [open $report_file w]
puts $report "Clock latency at the $corner corner"
puts $report ""
puts $report "Parasitics from $spef, $unannotated drivers unannotated, none with a load."
puts $report "Each arrival is midway between the early and the late arrival of the active edge, as the port budgets"
puts $report "count it. Skew is taken over the register clock pins, without the SRAM clock pins. The skew from late to"
puts $report "early takes the latest late arrival and the earliest early arrival, with the derating of the constraints."

foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]

    # Collect the sinks of the clock
    set flops {}
    set srams {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            lassign [arrival $pin $edge] time early late
            set sink [list [get_full_name $pin] $time $early $late $edge]
            if {[get_property $cell ref_name] in $sram_masters} {
                lappend srams $sink
            } else {
                lappend flops $sink
            }
        }
    }
    if {![llength $flops]} {
        fail "$clock_name has no register sinks"
    }
    set flops [lsort -real -index 1 $flops]

    # Measure insertion delay and skew
    lassign [spread $flops] least mean largest
    set skew [expr {$largest - $least}]
    set variation [expr {[tcl::mathfunc::max {*}[lmap sink $flops { lindex $sink 3 }]] \
        - [tcl::mathfunc::min {*}[lmap sink $flops { lindex $sink 2 }]]}]
    set flop_text [format "%.3f / %.3f / %.3f ns" $least $mean $largest]
    set sram_text none
    if {[llength $srams]} {
        set sram_text "[format "%.3f / %.3f / %.3f ns" {*}[spread $srams]] ([llength $srams])"
    }
    puts $report ""
    puts $report "== $clock_name"
    puts $report ""
    puts $report [format "%-24s %s (least / mean / largest)" "Register clock pins" "$flop_text ([llength $flops])"]
    puts $report [format "%-24s %s" "SRAM clock pins" $sram_text]
    puts $report [format "%-24s %.3f ns" "Skew" $skew]
    puts $report [format "%-24s %.3f ns" "Skew, late to early" $variation]
    foreach sink [lsort -real -index 1 $srams] {
        puts $report [format "  %.3f  %s" [lindex $sink 1] [lindex $sink 0]]
    }

    # List the latest and the earliest sinks
    set count [llength $flops]
    set latest [lreverse [lrange $flops end-9 end]]
    set earliest [lrange $flops 0 9]
    foreach title {"Latest register sinks" "Earliest register sinks"} list [list $latest $earliest] {
        puts $report ""
        puts $report $title
        foreach sink $list {
            lassign $sink name time
            puts $report [format "  %.3f  %-14s %s" $time [module_of $name] $name]
        }
    }

    # Count the sinks per module in the latest and the earliest percent
    set share [expr {int(ceil($count / 100.0))}]
    set late_count {}
    set early_count {}
    foreach sink [lrange $flops end-[expr {$share - 1}] end] {
        dict incr late_count [module_of [lindex $sink 0]]
    }
    foreach sink [lrange $flops 0 [expr {$share - 1}]] {
        dict incr early_count [module_of [lindex $sink 0]]
    }
    puts $report ""
    puts $report "Sinks per module among the latest and the earliest $share of $count"
    puts $report [format "  %-16s %7s %9s" module latest earliest]
    foreach module [lsort -dictionary [lsort -unique [concat [dict keys $late_count] [dict keys $early_count]]]] {
        set late_sinks [expr {[dict exists $late_count $module] ? [dict get $late_count $module] : 0}]
        set early_sinks [expr {[dict exists $early_count $module] ? [dict get $early_count $module] : 0}]
        puts $report [format "  %-16s %7d %9d" $module $late_sinks $early_sinks]
    }

    # Break down the clock paths of the latest and the earliest sink
    foreach title {latest earliest} sink [list [lindex $flops end] [lindex $flops 0]] {
        lassign $sink name time early late edge
        puts $report ""
        puts $report "Clock path of the $title sink, $name"
        puts $report [format "  %-58s %-16s %6s %6s %7s" driver cell wire cell arrival]
        set previous 0.0
        foreach stage [clock_path [get_pins $name] $edge] {
            lassign $stage driver cell output input
            if {$cell eq "port"} {
                puts $report [format "  %-58s %-16s %6s %6s %7.3f" "$driver (port)" "driving cell" "" "" $output]
            } else {
                puts $report [format "  %-58s %-16s %6.3f %6.3f %7.3f" $driver $cell [expr {$input - $previous}] \
                    [expr {$output - $input}] $output]
            }
            set previous $output
        }
        puts $report [format "  %-58s %-16s %6.3f %6s %7.3f" [regsub {/[^/]*$} $name ""] pin \
            [expr {$time - $previous}] "" $time]
    }

    puts [format "Clock latency %s %s: insertion %s, skew %.3f ns, SRAM clock pins %s" $clock_name $corner \
        $flop_text $skew $sram_text]
}
close $report
puts "Clock latency: report in $report_file"
