# SRAM clock offsets as ideal clock latencies

# Clock each SRAM at its planned offset ahead of the ideal register clock, until the tree is built
proc apply_sram_latencies {} {
    set count 0
    foreach {master offset} $::sram_clock_offsets {
        foreach inst [instances_of $master] {
            set_clock_latency [expr {-$offset}] [get_pins "[plain_name $inst]/A_CLK"]
            incr count
        }
    }
    if {$count != 6} {
        error "$count SRAM clock pins given a latency, not 6"
    }
    puts "Placement: $count SRAM clock pins clocked ahead of the registers by their planned offsets"
}
