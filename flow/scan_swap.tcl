# Scan flop swap
# Each flop is replaced on the database by its scan twin, under the same name and on the same nets.
# This runs before the power grid exists, and leaves the scan pins open until the chains are stitched.

set db [ord::get_db]
foreach {plain scan} $scan_swap {
    set scan_master($plain) [$db findMaster $scan]
}

# Collect first, since the replacement changes the list of instances
set plain {}
foreach inst [$block getInsts] {
    if {[info exists scan_master([[$inst getMaster] getName])]} {
        lappend plain $inst
    }
}

set swapped 0
foreach inst $plain {
    set name [$inst getName]
    set master $scan_master([[$inst getMaster] getName])
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}

# Count flops that are still not scan flops
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $name]} {
        puts "Plain flop left: [plain_name $inst] ($name)"
        incr plain_flops
    }
}
if {$plain_flops} {
    error "$plain_flops flops have no scan equivalent"
}

# Utilization with the scan flops, macros included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set scan_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Scan: %d flops swapped, cells %.0f um2, SRAMs %.0f um2, core %.0f um2, utilization %.1f%%" \
    $swapped $cell_area $macro_area $core_area $scan_utilization]
