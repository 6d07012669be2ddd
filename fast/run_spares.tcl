# Fast grade spare cell stage

source fast/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
load_stage place

# Read the group points of 1.2C
set plan_points {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(g\d+) (\S+) (\S+)$} $line -> group x y]} {
        lappend plan_points [list $x $y]
    }
}
close $handle
if {![llength $plan_points]} {
    error "no group points in $::env(SPARE_PLAN)"
}

# Place the groups of 1.2C at their points of 1.2C
# compact/spares.tcl moves its grid points off keep-outs that follow the placed multiplier cells, so
# on the 1.2L placement 6 of its 59 points came out elsewhere and 2 were dropped. Its last choice of
# points, made once the grid is counted, is replaced by the plan of 1.2C.
proc take_plan_points {name element operation} {
    if {[info exists ::grid_points]} {
        trace remove variable ::points write take_plan_points
        set ::points $::plan_points
    }
}
trace add variable ::points write take_plan_points
source compact/spares.tcl
puts "Spares: [llength $points] groups at the points of the spare plan of 1.2C"

save_stage spares
