# Low-power variant flow settings

# The variant takes every setting of 1.2C that is not stated again here
source compact/settings.tcl

# Clock tree
# Leaf clusters up to 200 um across fill to the fanout limit of eight (median 7 sinks, against 3 in
# 1.2C at 60 um), and each clock gate is moved to the centre of its sinks first
set cts_cluster_diameter 200.0
set lp_move_gates 1
# A clock gate drives up to eight sinks without a buffer where they lie within this span (half
# perimeter with the gate). The scan clock gate is a size-1 cell, which meets the register clock
# slew limit of 0.15 ns up to about 34 fF.
set lp_unbuffer_gates 1
set lp_direct_span 40.0

# Buffer that an input port gets back where repair took its buffer away
set port_buffer_cell sg13g2_buf_2
