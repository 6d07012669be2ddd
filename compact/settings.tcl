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

# Global routing
# Share of the Metal2 and Metal3 capacity taken away over each spare group
set spare_route_adjustment 0.5
