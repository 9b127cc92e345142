include = "signoff/cvb_writer.limits.toml"
design = "designs/cvb_writer.json"

[files]
synth = "build/synth/cvb_writer/cvb_writer.v"
def = "build/flow/cvb_writer/results/asap7/cvb_writer/lp/6_final.def"
gds = "build/flow/cvb_writer/results/asap7/cvb_writer/lp/6_final.gds"

# Release 1.1's routed writer, of which release 1.2 swaps LVT and RVT cells
# in place to their RVT or HVT twins (HVT: the kit's _SRAM class). netlist
# and base_layers are not kept: a swap changes a cell's master name and its
# threshold implant, and nothing else.
[frozen]
start = "build/flow/cvb_writer/results/asap7/cvb_writer/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# No cell is added, removed or moved and no net is routed again; each
# resized cell is one of the swaps that the stage reports (17755).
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
max = 17755

# Standard-cell leakage at TT, the release's aim: at most half of release
# 1.1's. Release 1.1's sign-off gave 2.0681 mW for the
# writer, of which 2.0624 mW is its 16 cost SRAMs, which no swap changes.
[[goal]]
figure = "std_cell_leakage_mw"
value = "leakage_power_mw - 2.0624"
max = 0.0028485

# the line SRAMs of the top, which the bench simulates around the writer
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# port budgets, as derived in the constraints
[[timing.port]]
name = ["word*"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["config_*", "scan_en"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["stall"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["cost_ready"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["cost_*"]
output_ns = [0.0, 0.59]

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
output_ns = [0.0, 0.26]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[mode]]
name = "func"
sdc = ["constraints/cvb_writer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cvb_writer_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends on a lockup latch that holds its last bit for half a cycle into the next segment"

[[allow]]
what = "unread_input"
names = ["word1_valid", "word1_column", "word1_group", "word1_strip", "word1_last",
         "word2_valid", "word2_column", "word2_group", "word2_strip", "word2_last",
         "word3_valid", "word3_column", "word3_group", "word3_strip", "word3_last"]
reason = "tiles 1 to 3 repeat the valid and tags of tile 0, so the writer reads tile 0's alone and only the bench's assertions read the others"

# the whole design around the writer, with the steps and configuration that the top really sends
[[extra_bench]]
top = "cvb_tb"
files = ["rtl/cvb_tile_unit.sv", "rtl/cvb_tile.sv", "rtl/cvb_sram_line.sv", "rtl/cvb_line_memory.sv",
         "rtl/cvb_parser.sv", "rtl/cvb_sequencer.sv", "rtl/cvb_launch.sv", "rtl/cvb.sv",
         "tb/cvb_model_pkg.sv", "tb/cvb_tb.sv"]
plusargs = ["+test=workload +seed=1", "+test=backpressure +seed=1", "+test=reset +seed=1",
            "+test=stall_reset +seed=1", "+test=config +seed=1", "+test=offset +seed=1",
            "+test=narrow +seed=1", "+test=slow_reader +seed=1", "+test=malformed +seed=1",
            "+test=odd +seed=1", "+test=random +seed=1", "+test=resets +seed=1"]
