# Dorking-VNLE tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top holds the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]
