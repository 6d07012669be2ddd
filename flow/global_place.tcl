# Global placement

# Keep the queue and decision logic in the channel between the banks
# Placed freely, it gathers north of bank 1 beside the end of the lane, and its nets to the bank pins
# and merger ports then crowd the strip between bank 1 and the die edge. The group holds the cells of
# both units and the logic in front of them and of the bank inputs, up to the next register. The
# region is dropped after global placement, because the detailed placer keeps every cell outside a
# group out of its region, the hold and port buffers of the channel too.

# Registers, latches and clock gates
proc sequential {inst} {
    regexp {^sg13g2_(s?df|s?lgcp|dl[hl])} [[$inst getMaster] getName]
}

# Add the logic in front of a pin, up to the registers and SRAMs
proc add_fanin {group iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [sequential $inst]} continue
        $group addInst $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                add_fanin $group $input
            }
        }
    }
}

# Region over the channel, between the bank keep-outs
lassign [instances_of $queue_master] bank0 bank1
set region [odb::dbRegion_create $block queue_channel]
odb::dbBox_create $region [[$bank1 getBBox] xMin] [expr {[[$bank0 getBBox] yMax] + [dbu $macro_halo]}] \
    [$core xMax] [expr {[[$bank1 getBBox] yMin] - [dbu $macro_halo]}]
set group [odb::dbGroup_create $region queue_channel]

# Collect both units, then the logic in front of their inputs
set heads {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach pattern $queue_region_patterns {
        if {[string match $pattern $name]} {
            lappend heads $inst
            if {![[$inst getMaster] isBlock]} {
                $group addInst $inst
            }
            break
        }
    }
}
foreach inst $heads {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE A_CLK RESET_B SCE SCD}} {
            add_fanin $group $iterm
        }
    }
}
puts "Placement: [llength [$group getInsts]] queue and decision cells kept in the channel between the banks"

# Spread the lane's multiplier
# The product registers and the multiplier's inputs stand in the same rows of their two columns, so
# the partial-product tree packs into a band about 100 um high between them, and global routing
# overflowed there on some placements. A free site on each side of its cells spreads the tree.
proc fanin_cone {iterm visited_name} {
    upvar #0 $visited_name visited
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[info exists visited($inst)] || [[$inst getMaster] isBlock] || [sequential $inst]} continue
        set visited($inst) 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                fanin_cone $input $visited_name
            }
        }
    }
}
array unset ::multiplier_cells
foreach inst [$block getInsts] {
    if {[regexp "${lane_pattern}${multiplier_pattern}" [plain_name $inst]]} {
        fanin_cone [$inst findITerm D] ::multiplier_cells
    }
}
set multiplier_insts [array names ::multiplier_cells]
if {![llength $multiplier_insts]} {
    error "no multiplier cells in front of the registers that match $multiplier_pattern"
}
set_placement_padding -instances [lmap inst $multiplier_insts { get_cells [plain_name $inst] }] \
    -left $multiplier_padding -right $multiplier_padding
puts "Placement: [llength $multiplier_insts] multiplier cells padded by $multiplier_padding site on each side"

# Let the placer spread cells where routes crowd
# Without it, the lane logic near stage 3 overflows by up to 20 tracks beside a TopMetal1 strap.
set place_options {}
run_hook global_place
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# Free the channel again
foreach inst [$group getInsts] {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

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
