#!/usr/bin/env python3
import os
import sys

import klayout.db as db

METAL2 = (20, 0)
NUDGE = db.Vector(144, 0)
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
source, top_name, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)


def load():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.cell(top_name)


# unchanged copy, written the same way as the bad ones
layout, top = load()
layout.write(f"{out_dir}/copy.gds")

# one M2 wire of the top cell moved by 36 nm
layout, top = load()
wires = top.shapes(layout.layer(*METAL2))
wire = next(shape for shape in wires.each() if not shape.is_text())
wire.transform(db.Trans(NUDGE))
layout.write(f"{out_dir}/moved_wire.gds")
print(f"moved_wire.gds: {top_name} M2 shape moved to {wire.bbox()}")

# one L reference swapped to its SL twin
layout, top = load()
kit = db.Layout()
kit.read(f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds")
# the first L reference with an SL twin, taken from a list, since a
# reference found by a running iteration may not stay the same object
candidates = [inst for inst in top.each_inst()
              if inst.cell.name.endswith("_ASAP7_75t_L") and kit.has_cell(inst.cell.name[:-1] + "SL")]
if not candidates:
    sys.exit(f"{source}: no L reference with an SL twin")
inst = candidates[0]
name = inst.cell.name
twin = name[:-1] + "SL"
if not layout.has_cell(twin):
    layout.create_cell(twin).copy_tree(kit.cell(twin))
inst.cell_index = layout.cell(twin).cell_index()
layout.write(f"{out_dir}/sl_master.gds")
print(f"sl_master.gds: {inst.properties()} {name} became {twin}")
