include = ["signoff/cvb.limits.toml", "flow/cvb/bumps.toml"]
design = "build/eco/designs/cvb.json"

[files]
synth = "build/synth/cvb/cvb.v"
def = "build/flow/cvb/results/asap7/cvb/eco/6_final.def"
gds = "build/flow/cvb/results/asap7/cvb/eco/6_final.gds"

# release 1.0's routed top, which takes the ECO's tile views and GDS as they
# are; its database is written by make eco-cvb-start
[frozen]
start = "build/eco/cvb_start.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# The top is not placed or routed again: no cell of release 1.0 may be
# added, removed, resized or moved, and no net routed again.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "cvb_tile"
lef = "build/flow/abstract-eco/cvb_tile/cvb_tile.lef"
gds = "build/flow/cvb_tile/results/asap7/cvb_tile/eco/6_final.gds"
lib = { slow = "build/flow/abstract-eco/cvb_tile/cvb_tile_slow.lib", typical = "build/flow/abstract-eco/cvb_tile/cvb_tile_typical.lib", fast = "build/flow/abstract-eco/cvb_tile/cvb_tile_fast.lib" }
report = "build/signoff/cvb_tile_eco/report.json"

[[macro]]
name = "cvb_writer"
lef = "build/flow/abstract/cvb_writer/cvb_writer.lef"
gds = "build/flow/cvb_writer/results/asap7/cvb_writer/base/6_final.gds"
lib = { slow = "build/flow/abstract/cvb_writer/cvb_writer_slow.lib", typical = "build/flow/abstract/cvb_writer/cvb_writer_typical.lib", fast = "build/flow/abstract/cvb_writer/cvb_writer_fast.lib" }

# budgets of the ports and modes that the locked limits leave open
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["feat_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["cost_*"]
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/cvb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cvb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_tile0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after global placement. The chains thread the top's own flops ahead of u_tile0/scan_in, which the tile reads only with scan_en at 1, as its own equivalence run with scan_en at 0 shows"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends on a lockup latch that holds its last bit for half a cycle into the next segment"
