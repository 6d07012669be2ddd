# Buffers of the input ports

# Put a buffer back on each input port that timing repair left without one, and keep each port's
# single buffer from later repair
# Repair removes a port's buffer where placement had buffered the port already and the tree stage's
# buffer_ports then passed it over, so the port would meet logic at the block's edge.
proc keep_port_buffers {mend} {
    global port_buffer_cell
    set kept 0
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} continue
        set buffers {}
        foreach iterm $loads {
            if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] == [llength $loads]} {
            if {[llength $buffers] == 1} {
                [lindex $buffers 0] setDoNotTouch 1
            }
            incr kept
            continue
        }
        if {!$mend} {
            error "input port [$bterm getName] meets logic with no buffer"
        }
        set pins {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend pins $pin
            }
        }
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $pins -buffer_name port_input]
        $buffer setDoNotTouch 1
        incr added
    }
    if {$added} {
        detailed_placement
    }
    puts "Port buffers: $added input ports buffered again, $kept ports with buffers kept from repair"
}
