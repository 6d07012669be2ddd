# SRAM clock taps measured again after the closure

# Tell whether every SRAM clock pin lies within the tolerance of its planned offset
proc sram_offsets_met {} {
    global sram_masters sram_clock_offsets sram_clock_tolerance
    lassign [register_clock_mean] mean count
    set met 1
    foreach sram_master $sram_masters {
        set offset [dict get $sram_clock_offsets $sram_master]
        foreach inst [instances_of $sram_master] {
            set ahead [expr {$mean - [clock_arrival [sram_clock_pin $inst]]}]
            if {abs($ahead - $offset) > $sram_clock_tolerance} {
                puts [format "ECO: %s clocked %.3f ns ahead, %.3f ns off its plan of %.2f" [plain_name $inst] \
                    $ahead [expr {$ahead - $offset}] $offset]
                set met 0
            }
        }
    }
    return $met
}

# Choose the taps again and close the layout once more, up to three times
# A moved SRAM buffer adds its wire to the load of its new tap net, which then arrives later than the
# tap's own arrival told, so each move is judged again on the extracted layout after the closure.
# These passes move only the SRAM buffers beyond the tolerance, which tune_clocks moves beyond half of
# its setting, and no leaf buffer, so that the SRAMs and registers already in place stay there.
set retune_pass 0
while {![sram_offsets_met] && $retune_pass < 3} {
    incr retune_pass
    puts "ECO: SRAM clock taps chosen again, pass $retune_pass"
    set kept_tolerance $sram_clock_tolerance
    set kept_skew_target $clock_skew_target
    set sram_clock_tolerance [expr {2.0 * $kept_tolerance}]
    set clock_skew_target 1e9
    tune_clocks
    set sram_clock_tolerance $kept_tolerance
    set clock_skew_target $kept_skew_target
    source flow/eco.tcl
}
if {[sram_offsets_met]} {
    puts "ECO: every SRAM clock within [format %.2f $sram_clock_tolerance] ns of its plan after $retune_pass further passes"
} else {
    puts "ECO: SRAM clocks still off their plan after $retune_pass further passes"
}
