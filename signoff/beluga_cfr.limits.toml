kind = "block"
kit = "ihp-sg13g2"
cells = 292000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.9

# SAMPLE CLOCK
[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.217]

# AHB-LITE CLOCK
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# COMPOSITE PORTS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_pct = [0, 50]

# AHB-LITE PORTS
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0, 8]
output_ns = [0, 8]

# TEST PORTS IN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 10]
output_ns = [0, 10]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_latency_samples"
min = 512
max = 512

# SIX SRAMS
[[goal]]
figure = "macro_area_um2"
min = 341600

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 6350000
