# Hand-off abstract, netlist, parasitics and constraints

source flow/settings.tcl
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final/$top.odb
set block [ord::get_db_block]
set units [$block getDefUnits]

# Close every layer in use over the whole block
set abstract [file tempfile abstract_path .lef]
close $abstract
write_abstract_lef -bloat_occupied_layers $abstract_path

# Collect the supply metal on TopMetal1, which is all that the block has there
# Via shapes go in only where they stand out of the straps, which is nowhere on a clean grid.
set straps {}
set via_boxes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                lappend via_boxes {*}[$wire getViaBoxes]
            } elseif {[[$wire getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
set shapes $straps
foreach box $via_boxes {
    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set inside 0
    foreach strap $straps {
        lassign $strap left lower right upper
        if {$x0 >= $left && $y0 >= $lower && $x1 <= $right && $y1 <= $upper} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend shapes [list $x0 $y0 $x1 $y1]
    }
}

# Open TopMetal1 between the straps, so that the chip can route over the block there
# The router closes every occupied layer, TopMetal1 too, so its obstruction is replaced by the straps.
set source [open $abstract_path]
set bare [file tempfile bare_path .lef]
set section ""
set skipping 0
puts $bare "# Abstract written by flow/views_layout.tcl, with TopMetal1 open between the supply straps"
while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set section obs
    } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
        set skipping [expr {[lindex $words 1] eq "TopMetal1"}]
    } elseif {$section eq "obs" && $words eq "END"} {
        puts $bare "    LAYER TopMetal1 ;"
        foreach rect $shapes {
            puts $bare "     RECT [join [lmap value $rect {expr {double($value) / $units}}]] ;"
        }
        set section ""
        set skipping 0
    }
    if {!$skipping} {
        puts $bare $line
    }
}
close $source
close $bare
file delete $abstract_path
puts "Views: TopMetal1 obstruction replaced by [llength $straps] supply straps and [expr {[llength $shapes] - [llength $straps]}] via shapes"

# Add the antenna figures of the signal pins
set lef $views_dir/$top.lef
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set failed [catch {
    exec $python scripts/lef_antenna.py --lef $bare_path --def $build_dir/final/$top.def --cell-lef {*}$cell_lefs \
        --out $lef 2>@1
} output]
file delete $bare_path
puts $output
if {$failed} {
    error "Views: no antenna figures for the abstract"
}

write_verilog -remove_cells $filler_cells $views_dir/$top.v

# Copies take the time of writing, so that make sees them as new
set copies {}
foreach mode {func shift} {
    lappend copies constraints/$top.$mode.sdc $views_dir/${top}_$mode.sdc
}
foreach corner $corners {
    lappend copies $build_dir/final/$top.$corner.spef $views_dir/$top.$corner.spef
}
foreach {source copy} $copies {
    file copy -force $source $copy
    file mtime $copy [clock seconds]
}
puts "Views: wrote the abstract, netlist, parasitics and constraints to $views_dir"
