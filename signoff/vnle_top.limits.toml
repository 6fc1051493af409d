# Dorking-VNLE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 61000                      # twice the 30,400 of the top's own logic at the first synthesis

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the tile holds the other half

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_32x46 = 2.0, fakeregfile_128x64 = 2.0 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# carrier recovery, west
[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# demapper, east
[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.360]

# AXI4-Lite, north, on aclk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# throughput and latency, as the top-level testbench measures them
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_loop_cycles"
max = 17

# outline, locked at RTL freeze: 2:1 around two rows of four tiles and the spine
[[goal]]
figure = "die_area_um2"
max = 80000
