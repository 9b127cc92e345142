# Bowerbird-CVB top level, from the specification
kind = "block"
kit = "asap7"
cells = 20000                  # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 2.0              # the top grid's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0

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

[[timing.port]]
name = ["feat_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["cost_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[goal]]
figure = "bench_strip_cycles"
max = 2040

[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline fixed at RTL freeze around the partitions' outlines: 478.66 x 211.14 um
[[goal]]
figure = "die_area_um2"
max = 101065
