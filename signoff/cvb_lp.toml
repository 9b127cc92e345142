include = ["signoff/cvb.limits.toml", "flow/cvb/bumps.toml"]
design = "build/eco/designs/cvb.json"

[files]
synth = "build/synth/cvb/cvb.v"
def = "build/flow/cvb/results/asap7/cvb/lp/6_final.def"
gds = "build/flow/cvb/results/asap7/cvb/lp/6_final.gds"

# Release 1.1's routed top, of which release 1.2 swaps LVT and RVT cells
# in place to their RVT or HVT twins (HVT: the kit's _SRAM class). netlist
# and base_layers are not kept: a swap changes a cell's master name and its
# threshold implant, and nothing else.
[frozen]
start = "build/flow/cvb/results/asap7/cvb/eco/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# No cell is added, removed or moved and no net is routed again; each
# resized cell is one of the swaps that the stage reports (8768).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 8768

# Standard-cell leakage at TT, the release's aim: at most half of release
# 1.1's. Release 1.1's sign-off gave 0.77782 mW for the
# top, of which 0.7734 mW is its 6 line SRAMs; the partitions' views add no
# leakage at the top.
[[goal]]
figure = "std_cell_leakage_mw"
value = "leakage_power_mw - 0.7734"
max = 0.002208

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "cvb_tile"
lef = "build/flow/abstract-lp/cvb_tile/cvb_tile.lef"
gds = "build/flow/cvb_tile/results/asap7/cvb_tile/lp/6_final.gds"
lib = { slow = "build/flow/abstract-lp/cvb_tile/cvb_tile_slow.lib", typical = "build/flow/abstract-lp/cvb_tile/cvb_tile_typical.lib", fast = "build/flow/abstract-lp/cvb_tile/cvb_tile_fast.lib" }
report = "build/signoff/cvb_tile_lp/report.json"

[[macro]]
name = "cvb_writer"
lef = "build/flow/abstract-lp/cvb_writer/cvb_writer.lef"
gds = "build/flow/cvb_writer/results/asap7/cvb_writer/lp/6_final.gds"
lib = { slow = "build/flow/abstract-lp/cvb_writer/cvb_writer_slow.lib", typical = "build/flow/abstract-lp/cvb_writer/cvb_writer_typical.lib", fast = "build/flow/abstract-lp/cvb_writer/cvb_writer_fast.lib" }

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
