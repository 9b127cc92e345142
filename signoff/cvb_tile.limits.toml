# correlation tile partition, from the specification
kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000

[limits]
ir_drop_pct = 0.5              # the partition's share of 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze from 58% utilization: 120.31 x 46.71 um
[[goal]]
figure = "die_area_um2"
max = 5620
