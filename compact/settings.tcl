# Compact variant flow settings

# The variant takes every setting of release 1.x that is not stated again here
source flow/settings.tcl

# Floorplan
# Outline at 65%. The 1.2 synthesis gives 0.658 mm2 of cells with every flop at the scan flop's area,
# and the six SRAMs take 0.646 mm2, so the core needs 2.006 mm2. At 1.6:1 that is 3736 sites by
# 296 rows, 1793.28 um by 1118.88 um. The floorplan snaps the core's lower edge up to the row grid,
# which costs one row, so the settings ask for 297.
set core_width 1793.28
set core_height 1122.66
set core_margin 10.08
set row_height 3.78
set target_utilization 65.0
# The floorplan check passes a starting utilization this close to the target
set utilization_tolerance 0.5

# Macros
# The six SRAMs are the same as in 1.x, and so are the cells that sit next to them, so the keep-outs
# that serve the SRAM pins keep their sizes. Measured on the variant's placement from the default
# seed (run record of part 1), with the 1.0 layout's figures in brackets: the 30 um strips along the
# cluster and track SRAM pin edges hold 31 to 136 hold buffers (29 to 134) at 12 to 17% cell density
# (11 to 16%), the 10 um strips along the queue banks 133 and 181 (185 and 232) at 50 to 56% (52 to
# 62%), and the channel between the banks the queue and decision logic at 75% (77%). The standard
# cell area falls, but not the cells at the SRAMs.
set macro_halo 6.0
set pin_channel 30.0
set queue_channel 100.0
set queue_pin_channel 10.0
# Every net from the lane, counters and registers north of queue bank 1 into the channel passes an
# end of the 785 um bank. East of it, 64 nets cross the middle of the bank's height on the variant's
# global routes against 44 in 1.0, and three of four placer seeds overflowed there by 1 to 2 tracks
# at 24 um. The strip gives about 2.4 vertical tracks per um after the layer adjustments, and 40 um
# with the core margin give about 120, so 64 nets take about 53% of it, as 44 did of the 85 in 1.0.
set queue_route_channel 40.0
# West of it, 190 nets cross the 95 um beside the bank against 160 in 1.0 (19% more), and one seed
# overflowed by 1 to 2 tracks at the bank's north-west corner. The strip grows by as much.
set queue_west_strip 30.0
set queue_west_density 25

# The queue banks, whose address pins the merger read path ends at (compact/merger_hold.tcl)
set queue_sram_pattern {u_queue.*.u_macro}

# Routing
# Metal2 and Metal3 over every spare cell, and this far beyond its sides, stay free of other nets'
# wires, so that a metal fix reaches each spare input there (compact/detail_route.tcl)
set spare_keepout_layers {Metal2 Metal3}
set spare_keepout_margin 1.0

# Power grid
# The TopMetal1 straps keep the pitch and offset of 1.x, so the free gaps between them are again
# 30.5 um wide beside the 2.4 um clearance
set top_strap_width 2.2
set top_strap_pitch 75.0
set top_strap_offset 20.0
set chip_strap_pitch 100.0

# Bit-sliced lane
# The band between the track SRAMs' pin channel and queue bank 1 holds 136 rows with this margin,
# enough for stage 2 in one column. Stage 4 takes a second column.
set bitslice_margin 15.0
