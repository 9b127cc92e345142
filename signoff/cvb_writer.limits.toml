# cost-volume writer partition, from the specification
kind = "block"
kit = "asap7"
cells = 40000                  # twice the estimate of 20,000

[limits]
ir_drop_pct = 0.5              # the partition's share of 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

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

# outline fixed at RTL freeze from 52% utilization: 241.65 x 209.79 um
[[goal]]
figure = "die_area_um2"
max = 50696
