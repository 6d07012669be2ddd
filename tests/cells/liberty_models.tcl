# Cell models from the Liberty

source flow/settings.tcl
set liberty [lindex $libs(slow) 0]

# Read every cell that has a function as a module
yosys read_liberty -ignore_miss_func $liberty

# Drop the clock gate in case the reader learns its state table, because tests/cells holds its model
yosys delete sg13g2_slgcp_1

yosys write_verilog -noattr $::env(CELL_MODELS)
