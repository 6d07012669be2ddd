# Vertex selector limits, fast grade: the core clock at 3.5 times the experiment clock (140.2765 MHz,
# 7.128 ns, rounded down), the port budgets at the same shares of that period, in the outline of 1.2L

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.128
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

# Cluster streams: 45% of the period
[[timing.port]]
name = ["cluster0_*", "cluster1_*"]
modes = ["func"]
input_ns = [0.0, 3.208]
output_ns = [0.0, 3.208]
driver = "sg13g2_buf_4"
load_ff = 20

# Track stream: 50% of the period
[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_ns = [0.0, 3.564]
output_ns = [0.0, 3.564]
driver = "sg13g2_buf_4"
load_ff = 20

# Merger interface: 65% of the period
[[timing.port]]
name = ["merger_*"]
modes = ["func"]
input_ns = [0.0, 4.634]
output_ns = [0.0, 4.634]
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

# Outline of 1.2L (that of 1.2C): die 1813.44 x 1142.82 um (2,072,435.5 um2)
[[goal]]
figure = "die_area_um2"
max = 2072437
