# Vertex selector flow settings

# Design
set top vertex_selector
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set synth_dir $build_dir/synth
set constraints_func constraints/vertex_selector.func.sdc

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lefs [list $cell_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    lappend cell_lefs $sram_dir/lef/$master.lef
}

# Corners, each with its cells first and its SRAM views after them
set corners {slow typ fast}
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
foreach corner $corners {
    lassign [dict get $corner_names $corner] cell_corner sram_corner
    set libs($corner) [list $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach master $sram_masters {
        lappend libs($corner) $sram_dir/lib/${master}_$sram_corner.lib
    }
}

# Synthesis
# Scan flops are sized by sg13g2_sdfrbpq_1, which every plain flop becomes
set scan_flop_area 63.504

# Floorplan
# Outline frozen with the RTL. Synthesis gives 0.654 mm2 of cells with every flop at the scan
# flop's area, and the six SRAMs take 0.646 mm2. At 53% that is a core of 2.452 mm2, which at
# 1.6:1 is 1980.9 um by 1238.1 um, snapped to 4127 sites by 328 rows.
set core_width 1980.96
set core_height 1239.84
# The margin is a whole number of both track pitches (21 x 0.48 and 24 x 0.42), so that tracks
# counted from the die corner fall on the pin grid of the rows
set core_margin 10.08
set site CoreSite
set site_width 0.48
set row_height 3.78
set target_utilization 53.0

# Wire estimates before routing, resistance in kohm/um and capacitance in pF/um
# These are the extracted figures of the routed block at the typical corner, divided by the routed
# length of its nets, vias included. The Metal3 and Metal4 figures of the technology LEF had given the
# clock nets a quarter of their resistance, so the tree came out balanced for wires that were too fast,
# and the long branches to the queue were 0.3 ns late after routing.
set wire_rc_signal {2.37e-3 1.50e-4}
set wire_rc_clock {1.98e-3 1.30e-4}

# Routing layers and tracks
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal1
set max_signal_layer Metal5
set track_x_pitch 0.48
set track_y_pitch 0.42

# Macros
# Keep-out ring around every SRAM, and a deeper soft keep-out along the pin edge that leaves room
# for the hold buffers of about 400 SRAM inputs
set macro_halo 6.0
set pin_channel 30.0
# Space between SRAMs that stand side by side, and between the two queue banks
set macro_spacing 40.0
set queue_channel 100.0
# The hold buffers of both queue banks take about 5000 um2, so their soft strips are shallower and
# leave the channel between the banks to the queue and decision logic
set queue_pin_channel 10.0
# About 80 nets run from the east end of the lane round bank 1 into the channel. The strip between
# the banks and the core edge, with the core margin, gives them about 85 vertical tracks.
set queue_route_channel 24.0
# Strip west of bank 1 where the cell density is capped, for the nets that pass that end of the bank
set queue_west_strip 24.0
set queue_west_density 25
# Cells kept in that channel at global placement, with the logic in front of them
set queue_region_patterns {u_queue.* u_decision.*}

# Pins
set pin_hor_layers {Metal3}
set pin_ver_layers {Metal4}
set pin_corner_avoidance 10.0

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.0
set top_strap_offset 20.0
# Cut columns of the via stacks from the TopMetal1 straps down to the rails
set rail_stack_columns 2
# Metal5 straps lie midway between two rails, the first two and a half rows above the core edge and
# the other net nine rows above it
set core_strap_width 2.2
set core_strap_pitch 75.6
set core_strap_rows 9
set macro_strap_width 2.2
set macro_strap_pitch 40.0
# The chip's TopMetal2 straps are assumed 100 um apart for each net, and feed the block where they
# cross its TopMetal1 straps
set chip_strap_pitch 100.0
set supply_voltage 1.2
set ir_drop_limit 3.0

# Scan
set scan_chains 8
set core_scan_chains 7
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_flop_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
# Chains run in bands of this height, alternating in direction
set scan_band_height 20.0

# Bit-sliced lane
set lane_pattern {g_lane\[([0-9]+)\]\.u_lane\.}
set stage_pattern {stage([0-9]+)_}
set bitslice_tolerance 5.0
# Columns start east of the cluster SRAMs and stop short of the queue banks, one per stage
set bitslice_margin 20.0
# Columns keep this far from the TopMetal1 straps
set strap_clearance 2.4

# Global placement
set place_density 0.60
# Free sites on each side of the cells in front of the lane's product registers
set multiplier_pattern {stage4_momentum_limit}
set multiplier_padding 1

# Repair
set slew_margin 10
set cap_margin 10
set setup_margin 0.0
set max_wire_length 500

# Clock trees
# A leaf cluster holds at most 8 sinks, the fanout limit of the kit
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15

# Timing repair after the tree
# The SRAM clock pins get a hold uncertainty of 0.15 ns in the flow, 0.1 ns above that of the clocks,
# which leaves the SRAM inputs a hold margin of 0.1 ns against 0.03 ns at the flops
set hold_margin 0.03
set sram_hold_uncertainty 0.15
set cts_setup_margin 0.05

# Global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set sram_metal1_ring 0.5
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_setup_margin 0.05
# Detailed routing starts only without overflow and if setup misses by less than this at global route.
# A trial can allow some overflow with ROUTE_OVERFLOW_LIMIT in the environment.
set route_setup_limit -0.05
set route_overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]

# Detailed routing
set route_threads 8
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair on the routed layout
set eco_rounds 3
set eco_setup_margin 0.02
set eco_hold_margin 0.02
set hold_buffer sg13g2_dlygate4sd3_1
# Sign-off limit of the slew at register clock pins at the typical corner, and the cell that drives
# a clock net that breaks it
set clock_slew_limit 0.15
set clock_driver sg13g2_buf_16

# Extraction
# The kit's rules are nominal, so the slow corner scales capacitance by 1.12 and the fast corner by 0.88
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
