# Static IR drop of the final layout at the typical corner

source flow/settings.tcl
set corner typ
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build_dir/final/$top.odb
set ::clock_tree_built 1
read_sdc $constraints_func
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$top.$corner.spef
set block [ord::get_db_block]

# Report the power that the drop is computed from, at the default switching activity
report_power > $report_dir/ir_power.rpt
puts "IR drop: power at the default activity in $report_dir/ir_power.rpt"

# Feed each net where the chip's TopMetal2 straps of that net cross the block's TopMetal1 straps
# VDD straps of the chip are assumed on lines chip_strap_pitch apart, half a pitch up from the die edge,
# and VSS straps half a pitch above them.
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set failures 0
foreach net_name {VDD VSS} first [list [expr {$chip_strap_pitch / 2}] $chip_strap_pitch] {
    set net [$block findNet $net_name]
    set sources $report_dir/ir_$net_name.vsrc
    set handle [open $sources w]
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set width [expr {[$wire getDX] / double([$block getDbUnitsPerMicron])}]
            for {set y $first} {$y < $die_height} {set y [expr {$y + $chip_strap_pitch}]} {
                set y0 [expr {[$wire yMin] / double([$block getDbUnitsPerMicron])}]
                set y1 [expr {[$wire yMax] / double([$block getDbUnitsPerMicron])}]
                if {$y < $y0 || $y > $y1} continue
                puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]]
                incr count
            }
        }
    }
    close $handle
    puts "IR drop: $count sources on $net_name"

    analyze_power_grid -net $net_name -vsrc $sources \
        -voltage_file $report_dir/ir_$net_name.csv -error_file $report_dir/ir_$net_name.errors

    # Take the worst drop from the voltage of every pin on the net
    set handle [open $report_dir/ir_$net_name.csv]
    gets $handle
    set worst 0.0
    set pins 0
    set worst_pin ""
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {$net_name eq "VDD" ? $supply_voltage - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set worst_pin $inst/$terminal
        }
        incr pins
    }
    close $handle
    set percent [expr {100.0 * $worst / $supply_voltage}]
    set verdict [expr {$pins && $percent <= $ir_drop_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s ir_%s: worst drop %.2f mV (%.2f%%) at %s over %d pins, limit %.1f%%" $verdict $net_name \
        [expr {1000 * $worst}] $percent $worst_pin $pins $ir_drop_limit]
}

if {$failures} {
    exit 1
}
