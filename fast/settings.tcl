# Fast grade flow settings

# The grade takes every setting of 1.2L that is not stated again here, its outline, SRAM places, pins
# and power grid among them
source lowpower/settings.tcl

# Constraints of the grade
set constraints_func constraints/vertex_selector_fast.func.sdc

# Macros
# The grade's routes overflowed by one track in two to five gcells beside the north-west corner of queue
# bank 1, inside or at the edge of the two strips whose cell density is capped there, at the default
# placer seed and four others. The grade caps them lower.
set queue_west_density 15

# Global routing
# One track of overflow at that corner is left to detailed routing. The lower density cap alone left five
# tracks, routing without weights for critical nets (fast/global_route.tcl) alone two, and both one.
set route_overflow_limit 1

# Repair
# Placement repairs setup to this margin, which the layout loses again by sign-off
set setup_margin 0.3

# Global placement
# The product registers of the lane hold K_pt * Q in two halves
set multiplier_pattern {stage4_limit_}

# Clock tree
# Each SRAM's clock pin is clocked this far ahead of the registers' mean arrival at the slow corner.
# The 512x64 and 512x32 give their read data 6.42 to 6.56 ns after the clock at slow, so with the
# derate, the uncertainty and the capture setup their read paths need the most. On the trial placement
# at 0.70 and 0.40 ns the cluster and track read paths had +0.22 and +0.21 ns, against +2.1 and +1.8 ns
# into their enables, so both move 0.20 to 0.25 ns further ahead.
# The queue banks trade merger_read's setup at A_MEN and A_WEN against hold at A_ADDR and A_DIN. At
# 0.30 ns the trial placement had +0.62 ns of setup at slow and +0.26 ns and +0.05 ns of hold at fast on
# ideal clocks, where the tree gives the banks less of their offset than at slow, so they move to 0.45 ns.
set sram_clock_offsets {
    RM_IHPSG13_1P_512x64_c2_bm_bist 0.90
    RM_IHPSG13_1P_512x32_c2_bm_bist 0.65
    RM_IHPSG13_1P_256x64_c2_bm_bist 0.45
}
set sram_clock_tolerance 0.10
set sram_clock_buffer sg13g2_buf_8
# Taps farther than this from an SRAM clock pin are not taken, and each micron of the way adds about
# this much delay (ns) at the slow corner
set sram_clock_reach 900.0
set sram_clock_wire_delay 0.0002
# The closure stage makes the leaf buffers of registers later than this after the earliest register
# stronger (ns, at the slow corner); the target for the skew is 0.30 ns
set clock_skew_target 0.27
