# Clock trees

set block [ord::get_db_block]
hold_lane_registers 1

# Put a buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# Build both trees with leaf clusters of at most eight sinks
# The bound on skew is an option of the router's own, which its hook adds.
set tree_options {}
run_hook clock_tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$tree_options
detailed_placement
check_placement
connect_supplies

# Count the clock nets that drive more than eight pins
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $cts_cluster_size} {
        lappend wide_nets "[$net getName] ($loads)"
    }
}
puts "Clock tree: [llength $wide_nets] clock nets with a fanout over $cts_cluster_size[expr {[llength $wide_nets] ? ": [lrange $wide_nets 0 4]" : ""}]"
