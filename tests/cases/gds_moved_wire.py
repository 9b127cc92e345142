#!/usr/bin/env python3
import os
import sys

import klayout.db as db

METAL2 = (20, 0)
NUDGE = db.Vector(144, 0)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
source, top_name, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)


def load():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.cell(top_name)


def swap(layout, top, old_tag, new_tag, count):
    kit = db.Layout()
    kit.read(f"{platform}/gds/asap7sc7p5t_28_{new_tag}_220121a.gds")
    old_suffix = f"_ASAP7_75t_{old_tag}"
    # the first reference of each master with a twin in the kit, taken from a
    # list, since a reference found by a running iteration may not stay the
    # same object
    candidates = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.endswith(old_suffix) and not name.startswith(PHYSICAL) and kit.has_cell(name[:-len(old_tag)] + new_tag):
            candidates.setdefault(name, inst)
    candidates = list(candidates.values())
    if len(candidates) < count:
        sys.exit(f"{source}: {len(candidates)} {old_tag} masters with a {new_tag} twin, not {count}")
    changes = []
    for inst in candidates[:count]:
        name = inst.cell.name
        twin = name[:-len(old_tag)] + new_tag
        if not layout.has_cell(twin):
            layout.create_cell(twin).copy_tree(kit.cell(twin))
        inst.cell_index = layout.cell(twin).cell_index()
        changes.append(f"{inst.properties()} {name} became {twin}")

    # a master left without references would stand as a second top cell
    for cell in layout.top_cells():
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)
    return changes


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
for change in swap(layout, top, "L", "SL", 1):
    print(f"sl_master.gds: {change}")
layout.write(f"{out_dir}/sl_master.gds")

# three L and three R references swapped to their HVT twins, the kit's SRAM
# class, which the comparison with the source's release must accept
layout, top = load()
for change in swap(layout, top, "L", "SRAM", 3) + swap(layout, top, "R", "SRAM", 3):
    print(f"hvt.gds: {change}")
layout.write(f"{out_dir}/hvt.gds")

# one R reference swapped down to its L twin, against the source itself
layout, top = load()
for change in swap(layout, top, "R", "L", 1):
    print(f"downgrade.gds: {change}")
layout.write(f"{out_dir}/downgrade.gds")
