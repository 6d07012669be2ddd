# Vertex selector synthesis

source flow/settings.tcl
set reports $report_dir
file mkdir $synth_dir $reports
set_thread_count $::env(THREADS)

# Slow corner, standard cells first for the units
foreach lib $libs(slow) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Cells that only the layout places
set_dont_use {sg13g2_antennanp sg13g2_sighold sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd*}

# Registers pair by name with the RTL, so that the layout can be checked against it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -include rtl {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $constraints_func

# Keep every instantiated clock gate, including those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $synth_dir/stages

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 10 > $reports/synth_checks.rpt
write_netlist $synth_dir/$top.v

# Count logic, and area with every flop at the scan cell's size
set logic 0
set flops 0
set area 0.0
set scan_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set ref [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    set area [expr {$area + $cell_area}]
    if {[regexp {^sg13g2_s?df} $ref]} {
        incr flops
        set scan_area [expr {$scan_area + max($cell_area, $scan_flop_area)}]
    } else {
        set scan_area [expr {$scan_area + $cell_area}]
    }
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $ref]} continue
    incr logic
}
set summary [open $reports/synth_area.rpt w]
puts $summary [format "cells_without_buffers_and_ties %d" $logic]
puts $summary [format "flops %d" $flops]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "cell_area_with_scan_flops_um2 %.1f" $scan_area]
close $summary
puts [format "Synthesis: %d cells without buffers and ties, %d flops, %.1f um2, %.1f um2 with scan flops" \
    $logic $flops $area $scan_area]
