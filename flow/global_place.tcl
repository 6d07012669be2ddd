# Global placement

global_placement -timing_driven -density $place_density

set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" && ![[$inst getMaster] isBlock]} {
        incr moved
    }
}
if {$moved} {
    error "$moved instances are still unplaced after global placement"
}
puts "Placement: global placement done"
