# Deep-ring derivative flow settings

# The derivative takes every setting of 1.2L that is not stated again here
source lowpower/settings.tcl

# Floorplan
# Outline at 65%, counted as for 1.2C. The 1.3 synthesis gives 0.718 mm2 of cells with every flop at
# the scan flop's area, and the six SRAMs take 0.874 mm2, so the core needs 2.448 mm2. At 1.6:1 that
# is 4123 sites by 327 rows, 1979.04 um by 1236.06 um. The floorplan snaps the core's lower edge up
# to the row grid, which costs one row, so the settings ask for 328.
set core_width 1979.04
set core_height 1239.84

# SRAMs
# The cluster halves hold 32 slots of 32 words on 1024x64 macros. The track and queue macros stay.
set sram_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set cell_lefs [list $cell_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    lappend cell_lefs $sram_dir/lef/$master.lef
}
foreach corner $corners {
    lassign [dict get $corner_names $corner] cell_corner sram_corner
    set libs($corner) [list $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach master $sram_masters {
        lappend libs($corner) $sram_dir/lib/${master}_$sram_corner.lib
    }
}

# Macros
# Nearly every net between the queue channel and the core north of queue bank 1 leaves the channel at
# one end of the bank. With the 40 um strip of 1.2C east of the banks, most of them took the west end
# and turned north at the bank's north-west corner, where global routing overflowed by 1 to 5 tracks
# at three of four placer seeds. The banks move 80 um west, so that the strip east of them serves the
# nets of the eastern part of the channel.
set queue_route_channel 120.0

# Power grid
# The TopMetal1 straps keep the pitch of 1.x. Their offset is the one that leaves the routing cells
# within 27 um of the north-west corner of queue bank 1 free of their via stacks, with every row
# piece under at least as many VSS as VDD straps (deep/strap_balance.tcl). With the offset of 1.x,
# the row pieces between the south-west cluster SRAM and the banks had 4 VDD against 3 VSS straps.
set top_strap_offset 65.5

# Clock tree
# Each SRAM's clock pin is clocked this far ahead of the registers' mean arrival at the slow corner.
# The 1024x64 gives its read data 7.27 to 7.58 ns after the clock at slow, about 7.9 ns with the
# derate, which an 8.317 ns cycle with 0.25 ns of uncertainty cannot hold, so the cluster SRAMs take
# the most. Every SRAM input comes from a register with no port in the path but the queue banks'
# address and enable, whose merger path grows by their offset.
set sram_clock_offsets {
    RM_IHPSG13_1P_1024x64_c2_bm_bist 0.70
    RM_IHPSG13_1P_512x32_c2_bm_bist  0.40
    RM_IHPSG13_1P_256x64_c2_bm_bist  0.30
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

# Global routing
# Even so the routing cells at the north-west corner of queue bank 1 hold only 17 vertical tracks,
# and one placer seed of four overflowed there by 1 to 2 tracks in three of them. Metal2 keeps a
# little more of its capacity than in 1.x.
set layer_adjustments {Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15}
