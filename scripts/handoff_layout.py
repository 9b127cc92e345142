#!/usr/bin/env python3
import collections
import re
import sys

import klayout.db as db

from handoff_pins import pin_box, read_def

# instances of each partition that the top's GDS must hold, with their own geometry
PARTITIONS = {"cvb_tile": 4, "cvb_writer": 1}

# GDS cells that stand for a library master rather than a via or a drawing
MASTERS = re.compile(r"_ASAP7_|^fakeram|^cvb_")


def fail(message):
    print(f"handoff layout: FAIL, {message}")
    sys.exit(1)


def read_lef(path, macro):
    size = None
    pins = {}
    name = None
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                name = words[1]
            elif words[:1] == ["RECT"] and name and name not in pins:
                left, bottom, right, top = map(float, words[1:5])
                pins[name] = ((left + right) / 2, (bottom + top) / 2)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
            elif words[:2] == ["END", macro]:
                break
    return size, pins


def main():
    level, gds, lef, signoff_def = sys.argv[1:5]
    design = read_def(signoff_def)
    units = design["units"]

    # the GDS: one top cell, each master placed as often as in the signed-off layout
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{gds} has the top cells {tops}, not {level}")
    top = layout.cell(level)
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()

    def shapes(cell):
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

    empty = sorted(cell.name for cell in layout.each_cell()
                   if not shapes(cell) and all(shapes(layout.cell(child)) == 0 for child in cell.called_cells()))
    if level == "cvb":
        for name, count in PARTITIONS.items():
            if placed[name] != count:
                fail(f"{gds} places {name} {placed[name]} times, not {count}")
            if name in empty:
                fail(f"{gds} places {name} without its layout, so the partitions' GDS was not merged")
    wanted = collections.Counter(master for master, _ in design["components"].values())
    masters = set(wanted) | {name for name in placed if MASTERS.search(name)}
    differ = [f"{master} {placed[master]} against {wanted[master]}" for master in masters
              if placed[master] != wanted[master]]
    if differ:
        fail(f"{gds} is not the layout of {signoff_def}: {len(differ)} masters placed a different number of times, "
             + ", ".join(sorted(differ)[:5]))

    # the LEF: the outline and every signal pin where the signed-off layout has them
    size, pins = read_lef(lef, level)
    die = design["die"]
    if size is None or abs(size[0] - (die[2] - die[0]) / units) > 0.001 or abs(size[1] - (die[3] - die[1]) / units) > 0.001:
        fail(f"{lef} gives {level} the size {size}, and {signoff_def} {(die[2] - die[0]) / units} by {(die[3] - die[1]) / units}")
    moved = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin_box(pin)
        centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        if pin["name"] not in pins or max(abs(a - b) for a, b in zip(pins[pin["name"]], centre)) > 0.001:
            moved.append(pin["name"])
    if moved:
        fail(f"{lef} does not hold {len(moved)} pins of {signoff_def} where it has them: {', '.join(moved[:5])}")

    print(f"handoff layout: {level}, {gds} places {sum(wanted.values())} instances as {signoff_def} does, "
          f"{lef} matches its outline and {len(design['pins'])} pins, empty cells: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
