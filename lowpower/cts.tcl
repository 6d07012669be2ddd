# Clock trees of the low-power variant

set block [ord::get_db_block]
hold_lane_registers 1

# Put a buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# Move each clock gate to the centre of the sinks that it drives
proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

if {$lp_move_gates} {
    set moved 0
    foreach gate [clock_gates] {
        if {[$gate isFixed] || [$gate getPlacementStatus] eq "FIRM"} continue
        set net [[$gate findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr moved
    }
    detailed_placement
    puts "Clock tree: $moved clock gates moved to the centre of their sinks"
}

# Build both trees with full leaves
# No bound on skew is given: with one, the builder balances the SRAM clock pins with the registers
# and takes a tenth more buffers, and without one it clocks the SRAMs early for their read paths.
# The upper clock nets get no wide spacing rule, which took two tracks a net at the north-west corner
# of queue bank 1, where global routing overflowed by one track at some placer seeds.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none
detailed_placement
check_placement
connect_supplies

# Let a gate drive its sinks without a buffer where they are few and close
# The scan clock gate is a size-1 cell, so a wider spread would break the register clock slew limit.
if {$lp_unbuffer_gates} {
    set removed {}
    set direct 0
    set candidates 0
    foreach gate [clock_gates] {
        set net [[$gate findITerm GCLK] getNet]
        set buffers {}
        set sinks {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
                    lappend buffers [$inst getName]
                    set out [[$inst findITerm X] getNet]
                    if {$out ne "NULL"} { lappend pending $out }
                } else {
                    lappend sinks $inst
                }
            }
        }
        if {![llength $buffers] || [llength $sinks] > $cts_cluster_size} continue
        incr candidates
        set box [$gate getBBox]
        set xs [list [$box xMin]]
        set ys [list [$box yMin]]
        foreach sink $sinks {
            set box [$sink getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set span [expr {[microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
            + [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
        if {$span > $lp_direct_span} continue
        lappend removed {*}$buffers
        incr direct
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
        detailed_placement
    }
    puts "Clock tree: $candidates clock gates with $cts_cluster_size sinks or fewer behind buffers, $direct within $lp_direct_span um now drive them directly, [llength $removed] buffers removed"
}

# Count the clock nets that drive more than eight pins
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $cts_cluster_size} {
        lappend wide_nets "[$net getName] ($loads)"
    }
}
puts "Clock tree: [llength $wide_nets] clock nets with a fanout over $cts_cluster_size[expr {[llength $wide_nets] ? ": [lrange $wide_nets 0 4]" : ""}]"

