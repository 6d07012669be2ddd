# Power grid

# Supply nets of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# Core grid of Metal1 rails under TopMetal1 straps, which are the block's supply pins
# Metal5 straps in the core left the via stacks of the rails no room (PDN-0179), so Metal5 is used over the SRAMs only
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids with Metal5 straps across the Metal4 supply pins
# The rails stop at the row that an SRAM edge cuts, since a halo may not end inside a row. Every SRAM
# stands on a row edge, so each master gets one halo for all of its instances.
proc row_halos {inst} {
    global row_height
    set box [$inst getBBox]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    list [format %.3f [expr {$bottom - [snap_y [expr {$bottom + 1e-3}]]}]] \
        [format %.3f [expr {[snap_y [expr {$top - 1e-3 + $row_height}]] - $top}]]
}

foreach master $sram_masters {
    set instances [instances_of $master]
    set halos [row_halos [lindex $instances 0]]
    foreach inst $instances {
        if {[row_halos $inst] ne $halos} {
            error "SRAM [plain_name $inst] does not stand on a row edge like the other $master"
        }
    }
    lassign $halos halo_bottom halo_top
    define_pdn_grid -name $master -macro -cells $master \
        -halo [list $macro_halo $halo_bottom $macro_halo $halo_top] -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
        -offset [expr {$macro_strap_pitch / 2}]
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen
