# Supply straps over each row piece

# Count the TopMetal1 straps of each net that cross every row piece, and stop where a piece has
# fewer VSS straps than VDD straps. In 1.2C the strip east of the second track SRAM had one VSS
# strap against two VDD straps, and the VSS drop there was twice that of VDD.
set strap_x [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            dict lappend strap_x $net_name [list [$wire xMin] [$wire xMax]]
        }
    }
}
if {![llength [dict get $strap_x VDD]] || ![llength [dict get $strap_x VSS]]} {
    error "no TopMetal1 straps of VDD or VSS"
}

proc straps_over {spans x0 x1} {
    set count 0
    foreach span $spans {
        lassign $span left right
        if {$left >= $x0 && $right <= $x1} {
            incr count
        }
    }
    return $count
}

set pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set pieces [list [$box xMin] [$box xMax]] 1
}
set short {}
foreach piece [dict keys $pieces] {
    lassign $piece x0 x1
    set vdd [straps_over [dict get $strap_x VDD] $x0 $x1]
    set vss [straps_over [dict get $strap_x VSS] $x0 $x1]
    puts [format "Power grid: rows from x %.2f to %.2f um under %d VDD and %d VSS straps" \
        [microns $x0] [microns $x1] $vdd $vss]
    if {$vss < $vdd} {
        lappend short [format "%.2f to %.2f um (%d VDD, %d VSS)" [microns $x0] [microns $x1] $vdd $vss]
    }
}
if {[llength $short]} {
    error "rows with fewer VSS than VDD straps: [join $short {, }]"
}
puts "Power grid: every row piece lies under at least as many VSS as VDD straps"
