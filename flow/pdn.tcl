# Power grid

# Supply nets of cells and SRAMs
source flow/stages.tcl
connect_supplies

set_voltage_domain -power VDD -ground VSS

# Cut the rows at each SRAM keep-out
# Rows would otherwise run under the SRAMs and their rails would short to them. The row pieces
# between two SRAMs are narrower than the strap pitch and would get no feed, so they go too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_spacing

# Core grid of Metal1 rails, Metal5 straps and TopMetal1 straps, which are the block's supply pins
# Metal5 runs along the rails, so a strap over a rail would cover the via stacks that join the rail
# to TopMetal1 (PDN-0179). Each Metal5 strap therefore lies midway between two rails, where it clears
# the stacks of both.
set strap_offset [expr {2.5 * $row_height}]
set strap_spacing [expr {$core_strap_rows * $row_height - $core_strap_width}]

define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
    -offset $strap_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
# The stacks from TopMetal1 down to the rails stand at every rail under each strap, and a stack as wide
# as the strap takes about a third of the Metal2 and Metal4 tracks of the routing cells there. Stacks
# of fewer cut columns leave those tracks to the signals, for a drop that stays small.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids with Metal5 straps across the Metal4 supply pins
# The VDD! pins reach only 38.8 um in from the pin edge. VDD straps come first, half a pitch from the
# SRAM edge, so that one of them crosses these pins in either orientation.
foreach master $sram_masters {
    define_pdn_grid -name $master -macro -cells $master -halo $macro_halo -grid_over_boundary -starts_with POWER
    add_pdn_stripe -grid $master -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
        -offset [expr {$macro_strap_pitch / 2}]
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen

# Check that a Metal5 strap of its net crosses every supply pin of every SRAM
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
                dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
set open_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net_name [[$iterm getNet] getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set box [odb::Rect]
                $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $box
                set crossed 0
                foreach strap [dict get $straps $net_name] {
                    lassign $strap x0 y0 x1 y1
                    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
                        set crossed 1
                        break
                    }
                }
                if {!$crossed} {
                    incr open_pins
                }
            }
        }
    }
}
if {$open_pins} {
    error "$open_pins supply pin shapes of the SRAMs meet no Metal5 strap of their net"
}
puts "Power grid: every SRAM supply pin meets a Metal5 strap"
