# Pin placement

set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc box_microns {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# Cluster streams on the west edge, between the two cluster SRAMs
set west_ports [port_names {cluster0_* cluster1_*}]
set west_from [expr {[lindex [box_microns $half1] 3] + $macro_halo}]
set west_to [expr {[lindex [box_microns $half0] 1] - $macro_halo}]
set_io_pin_constraint -region left:$west_from-$west_to -pin_names $west_ports

# Track stream on the north edge, east of the track SRAMs
set north_ports [port_names {track_*}]
set north_from [expr {[lindex [box_microns $arm1] 2] + $macro_halo}]
set north_to [expr {$die_x1 - $pin_corner_avoidance}]
set_io_pin_constraint -region top:$north_from-$north_to -pin_names $north_ports

# Merger interface on the east edge, in the channel between the queue banks
set east_ports [port_names {merger_*}]
set east_from [expr {[lindex [box_microns $bank0] 3] + $macro_halo}]
set east_to [expr {[lindex [box_microns $bank1] 1] - $macro_halo}]
set_io_pin_constraint -region right:$east_from-$east_to -pin_names $east_ports

# AHB, clocks, resets, test and scan on the south edge, between the cluster and queue SRAMs
set south_ports [port_names {ahb_* core_clk core_rst_n fabric_clk fabric_rst_n test_mode scan_en scan_in* scan_out*}]
set south_from [expr {[lindex [box_microns $half1] 2] + $macro_halo}]
set south_to [expr {[lindex [box_microns $bank0] 0] - $macro_halo}]
set_io_pin_constraint -region bottom:$south_from-$south_to -pin_names $south_ports

# Every port must belong to one edge
set placed [concat $west_ports $north_ports $east_ports $south_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no edge"
    }
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_avoidance
puts [format "Pins: %d west, %d north, %d east, %d south" \
    [llength $west_ports] [llength $north_ports] [llength $east_ports] [llength $south_ports]]
