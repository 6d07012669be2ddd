# Picture of the metal change

# Open the GUI and run this script again inside it, because highlights are drawn only there
if {![gui::enabled]} {
    gui::show "source [info script]" false
    exit
}

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/final/$top.def
set block [ord::get_db_block]

# Read the spares that the change uses, and the registers whose inputs it moves
set used {}
set registers {}
set stream [open $::env(METAL_EDITS)]
while {[gets $stream line] >= 0} {
    set words [split [string trim [lindex [split $line #] 0]]]
    if {[llength $words] != 3} continue
    set name [lindex $words 0]
    if {[string match spare_* $name]} {
        lappend used $name
    } else {
        lappend registers $name
    }
}
close $stream
set used [lsort -unique $used]
set registers [lsort -unique $registers]
foreach name [concat $used $registers] {
    if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
        error "$name is not in the layout"
    }
}

# Highlight the used spares in magenta, their registers in yellow and the other spares in cyan
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && $name ni $used} {
        gui::highlight_inst $name 2
    }
}
foreach name $used {
    gui::highlight_inst $name 3
}
foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    gui::highlight_inst [$inst getName] 5
}
puts "Picture: [llength $used] spares used, [llength $registers] registers"

# Hide the wiring and the other cells, and show the whole block and the change's corner
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -area $area -width 1000 $build_dir/final/$top.png
puts "Picture: saved $build_dir/final/$top.png"

# Show the cells of the change's corner too
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area {690 0 1110 300} -width 1000 $build_dir/final/${top}_change.png
puts "Picture: saved $build_dir/final/${top}_change.png"
