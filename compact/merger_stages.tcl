# Merger read path and queue address hold by stage

source compact/settings.tcl
source flow/setup.tcl
source flow/stages.tcl

proc fail {text} {
    puts "FAIL merger stages: $text"
    exit 1
}

# Load one stage: placement parasitics before routing, the closure stage's extraction after it
set stage $::env(MERGER_STAGE)
if {$stage ni {cts groute route final}} {
    fail "MERGER_STAGE must be cts, groute, route or final, not '$stage'"
}
if {$stage eq "final"} {
    read_db $build_dir/final/$top.odb
    set_wire_estimates
    foreach corner $corners {
        set spef $build_dir/final/$top.$corner.spef
        if {![file exists $spef]} {
            fail "no parasitics $spef"
        }
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} elseif {$stage eq "route"} {
    read_db $build_dir/route/$top.odb
    set_wire_estimates
    read_extracted_parasitics [file join $build_dir reports merger_stages_route]
    set parasitics "extracted"
} else {
    read_def $build_dir/$stage/$top.def
    set_wire_estimates
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
read_tree_constraints
puts "Merger stages $stage: constraints read with the tree, parasitics $parasitics"

set pins [get_pins -quiet {u_queue.g_bank[*].u_bank.u_sram.u_macro/A_ADDR[*]}]
if {[llength $pins] != 16} {
    fail "[llength $pins] address pins on the queue banks, not 16"
}

# Longest delay in the block from the port at slow, hold slack of the port and of the write pointer at fast
set longest 0.0
foreach pin $pins {
    # Count from the start of the external delay, as the merger budget check does
    with_output_to_variable text {
        report_checks -from [get_ports merger_read] -to $pin -path_delay max -scenes slow -format full -digits 4
    }
    if {![regexp {(-?[0-9.]+)\s+[v^]\s+input external delay} $text -> start]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
        fail "no path from merger_read to [get_full_name $pin]"
    }
    set longest [expr {max($longest, $arrival - $start)}]
}
set port_hold [get_property [lindex [find_timing_paths -path_delay min -from [get_ports merger_read] -to $pins \
    -scenes fast] 0] slack]
set pointer [get_pins -quiet {u_queue.write_pointer*/Q}]
if {![llength $pointer]} {
    fail "no write pointer registers"
}
set pointer_hold [get_property [lindex [find_timing_paths -path_delay min -from $pointer -to $pins -scenes fast] 0] slack]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^merger_hold_} [$inst getName]]} {
        incr cells
    }
}
puts [format "Merger stages %s: longest delay in the block %.3f ns at slow, hold slack at fast %.3f ns from the port and %.3f ns from the write pointer, %d delay cells of the merger hold step" \
    $stage $longest $port_hold $pointer_hold $cells]
