# Vertex selector limits, deep-ring derivative: the limits of 1.2L without its outline, which the derivative sets from its own synthesis

kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.317
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Cluster streams
[[timing.port]]
name = ["cluster0_*", "cluster1_*"]
modes = ["func"]
input_ns = [0.0, 3.74]
output_ns = [0.0, 3.74]
driver = "sg13g2_buf_4"
load_ff = 20

# Track stream
[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_ns = [0.0, 4.16]
output_ns = [0.0, 4.16]
driver = "sg13g2_buf_4"
load_ff = 20

# Merger interface
[[timing.port]]
name = ["merger_*"]
modes = ["func"]
input_ns = [0.0, 5.41]
output_ns = [0.0, 5.41]
driver = "sg13g2_buf_4"
load_ff = 20

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained-frame run
[[goal]]
figure = "bench_pair_rate"
min = 1000

[[goal]]
figure = "bench_decision_latency"
max = 200
