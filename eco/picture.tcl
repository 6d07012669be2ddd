# Picture of the changed layout

# Open the GUI and run this script again inside it, because highlights are drawn only there
# This works offscreen too, and an error inside still fails the outer run.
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

# List the instances of the 1.0 layout
set start_def [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : "build/$top/final/$top.def"}]
set start_insts [dict create]
set stream [open $start_def]
set in_components 0
while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set start_insts $name 1
    }
}
close $stream
if {![dict size $start_insts]} {
    error "no instances in $start_def"
}

# Read the registers and clock gates that the edit report adds
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set reported [exec $python -c {
import json, sys
report = json.load(open(sys.argv[1]))
for key in ("registers_added", "clock_gates_added"):
    print(" ".join("{%s}" % name for name in report[key]))
} $::env(ECO_REPORT)]
lassign [split $reported "\n"] registers clock_gates
foreach name [concat $registers $clock_gates] {
    if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
        error "$name of $::env(ECO_REPORT) is not in the layout"
    }
}

# Sort the new instances into the change and the spare groups
# Fillers are left out, because the router fills every gap that the change opened or closed.
set added {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        lappend spares $name
    } elseif {![dict exists $start_insts $name] && ![$master isFiller] && [$master getName] ni $filler_cells} {
        lappend added $name
    }
}
puts "Picture: [llength $added] new cells, [llength $registers] registers and [llength $clock_gates] clock gates\
    among them, and [llength $spares] spare and spare tie cells"

# Highlight the change in magenta and the spares in cyan
foreach name $added {
    gui::highlight_inst $name 3
}
foreach name $spares {
    gui::highlight_inst $name 2
}

# Hide the wiring and the other cells, so that the highlights stand out at README size
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
set picture $build_dir/final/$top.png
save_image -area $area -width 1000 $picture
puts "Picture: saved $picture"
