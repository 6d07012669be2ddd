# Stage checks

# Fail on any unconstrained endpoint other than the scan enables, which each sign-off mode holds by case analysis
check_setup -unconstrained_endpoints -verbose > $report_dir/place_check_setup.rpt
set handle [open $report_dir/place_check_setup.rpt]
set unconstrained {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SCE $pin]} {
        lappend unconstrained $pin
    }
}
close $handle
if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# Supply nets reach every cell and SRAM
check_power_grid -net VDD
check_power_grid -net VSS

# SRAMs lie inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "SRAM [plain_name $inst] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "SRAM [plain_name $inst] is off the manufacturing grid"
    }
    foreach other $srams {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "SRAMs [plain_name $inst] and [plain_name $other] overlap"
        }
    }
}
puts "Checks: endpoints constrained, supplies connected, [llength $srams] SRAMs legal"
