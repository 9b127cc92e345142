include = "signoff/cvb_tile.limits.toml"
design = "build/eco/designs/cvb_tile.json"

# the line and cost SRAMs of the rest of the design, which the bench
# simulates around the tile
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# lp-probe: a few swaps only, a probe of sign-off's handling of the HVT class
[vars]
variant = "lp"

[files]
synth = "build/eco/synth/cvb_tile/cvb_tile.v"
def = "build/flow/cvb_tile/results/asap7/cvb_tile/$variant/6_final.def"
gds = "build/flow/cvb_tile/results/asap7/cvb_tile/$variant/6_final.gds"

# Release 1.1's routed tile, of which release 1.2 swaps LVT and RVT cells
# in place to their RVT or HVT twins (HVT: the kit's _SRAM class). netlist
# and base_layers are not kept: a swap changes a cell's master name and its
# threshold implant, and nothing else.
[frozen]
start = "build/flow/cvb_tile/results/asap7/cvb_tile/eco/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# No cell is added, removed or moved and no net is routed again; each
# resized cell is one of the swaps that the stage reports (12902).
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
max = 12902

# Standard-cell leakage at TT, the release's aim: at most half of release
# 1.1's. Release 1.1's sign-off gave 0.011656 mW for the
# tile, which holds no SRAM.
[[goal]]
figure = "std_cell_leakage_mw"
value = "leakage_power_mw"
max = 0.005828

# port budgets, as derived in the constraints
[[timing.port]]
name = ["left_step", "left_valid", "left_last"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["left_*"]
input_ns = [0.0, 0.23]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["config_*", "scan_en"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["right_in*"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["right_out*"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["stall"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["word_*"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5645]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.12]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.09]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[mode]]
name = "func"
sdc = ["constraints/cvb_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cvb_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends on a lockup latch that holds its last bit for half a cycle into the next segment"

# release 1.0's low clamp value planted in the patched tile
[[fault]]
name = "clamp_gives_0x80"
build = "sed -i -f tests/cases/clamp_gives_0x80.sed build/eco/source/rtl/cvb_tile.sv"
fails = "bench:run/test=clamp,seed=1"
