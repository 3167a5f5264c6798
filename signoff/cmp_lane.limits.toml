# Lane partition, from the Waxwing-CMP specification. Port budgets of the
# partition are derived by the project and live in its own configuration.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the lane estimate of 26,000

[limits]
ir_drop_pct = 1.0              # lane share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the lane die that 52% partition utilization
# gives (136.944 x 138.24 um), with room for one more row or site column.
[[goal]]
figure = "die_area_um2"
max = 19000
