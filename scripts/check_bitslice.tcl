# Bit-sliced lane registers in the final layout

source flow/settings.tcl
source flow/setup.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$top.def"}]
set sites_file $build_dir/bitslice_sites.txt
read_def $def_file
puts "Bit slice: checking $def_file against $sites_file"

# Compare the lower-left corner of each register with its site
set handle [open $sites_file]
set sites 0
set misses 0
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line name x y orient
    incr sites
    set inst [db_inst $name]
    if {$inst eq "NULL"} {
        puts "MISS $name: not in the layout"
        incr misses
        continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot([microns [$box xMin]] - $x, [microns [$box yMin]] - $y)}]
    if {$distance > $bitslice_tolerance} {
        puts [format "MISS %s: at %.3f %.3f, %.3f um from its site %.3f %.3f" $name \
            [microns [$box xMin]] [microns [$box yMin]] $distance $x $y]
        incr misses
    }
}
close $handle

if {!$sites} {
    puts "FAIL bitslice: no sites in $sites_file"
    exit 1
}
if {$misses} {
    puts "FAIL bitslice: $misses of $sites lane registers more than $bitslice_tolerance um from their sites"
    exit 1
}
puts "PASS bitslice: $sites lane registers within $bitslice_tolerance um of their sites"
