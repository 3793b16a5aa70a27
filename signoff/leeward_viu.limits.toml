# Leeward-VIU sign-off limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 85,000 instances, since synthesis settings alone move the count by half
cells = 170000

# Core clock, 1.1 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift clock, 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# North bundle link
[[timing.port]]
name = "bnd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.360]

# North status, held to the link's output budget
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.360]

# West load port, with its grant held to the same budget
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# East store port
[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.410]

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 3

# Each register macro taken at 1.2 mW
[power]
macro_mw.fakeregfile_64x64 = 1.2

# One full-width or two half-width bundles per cycle
[[goal]]
figure = "bench_lanes_per_cycle"
min = 32

# 16 multiply-accumulates per cycle at the planned size
[[goal]]
figure = "bench_macs_per_cycle"
min = 16

# Store data leaves the east edge at most 5 cycles after issue
[[goal]]
figure = "bench_max_store_latency_cycles"
max = 5

# Load data readable at most 4 cycles after arrival at the west edge
[[goal]]
figure = "bench_max_load_latency_cycles"
max = 4

# Outline fixed at RTL freeze: core 152.712 x 190.890 um (1.25 times as tall as wide, 62% starting utilization), die 157.032 x 195.210 um
[[goal]]
figure = "die_area_um2"
min = 30650
max = 30660
