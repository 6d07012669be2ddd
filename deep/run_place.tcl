# Deep-ring derivative placement stage

source deep/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
load_stage floorplan

source compact/bitslice.tcl

# Keep every other cell out of the queue channel at global placement
# On the first 1.3 placement the AHB registers and counters spread into the channel between the banks,
# where the south edge leaves them no room in 1.2C, and their nets to the core overflowed global
# routing by 4 tracks at the north-west corner of queue bank 1. The channel's region becomes exclusive
# as soon as the placement script makes it.
proc exclusive_channel {name element operation} {
    trace remove variable ::region write exclusive_channel
    $::region setRegionType EXCLUSIVE
    puts "Placement: the queue channel is exclusive to its group"
}
trace add variable ::region write exclusive_channel
source flow/global_place.tcl
source flow/scan_stitch.tcl
source flow/repair.tcl
source flow/checks.tcl

save_stage place
