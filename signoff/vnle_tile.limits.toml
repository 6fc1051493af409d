# Dorking-VNLE tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                      # twice the 11,700 of the first synthesis at K = 8

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top holds the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# outline, locked at RTL freeze: a square at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 3400
