# Routing keep-out over the spare groups

# Thin out Metal2 and Metal3 over every group for the global routes of other nets
# Other nets' wires over a spare input left a metal fix of 1.2 without pin access on Metal2, so that it
# had to open Via3 and Metal4. The tie nets stay inside their group and take no capacity of these edges.
set handle [open $build_dir/spare_groups.txt]
set keepouts 0
while {[gets $handle line] >= 0} {
    lassign $line group x0 y0 x1 y1
    foreach layer {Metal2 Metal3} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $spare_route_adjustment
    }
    incr keepouts
}
close $handle
if {!$keepouts} {
    error "no spare groups in $build_dir/spare_groups.txt"
}
puts "Global route: Metal2 and Metal3 capacity over $keepouts spare groups reduced by $spare_route_adjustment"
