#!/usr/bin/env python3
import collections
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

# each threshold class of the kit, with the implant layer its GDS cells draw
# over the RVT cell's shapes; HVT is the kit's _ASAP7_75t_SRAM class, which
# holds standard cells, not memories
CLASSES = {"SRAM": ("HVT", (110, 0)), "R": ("RVT", None), "L": ("LVT", (98, 0)), "SL": ("SLVT", (97, 0))}
# a swap only raises the threshold, and never to SLVT
MOVES = {("L", "R"): "L->R", ("L", "SRAM"): "L->HVT", ("R", "SRAM"): "R->HVT"}
STANDARD_CELL = re.compile(r"^(\w+_ASAP7_75t_)(SRAM|SL|R|L)$")
IMPLANT_NAME = re.compile(r"vt\b|implant|threshold", re.IGNORECASE)
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
layer_properties = f"{platform}/KLayout/asap7.lyp"


class Unreadable(Exception):
    pass


def kit_layers(path):
    try:
        tree = xml.parse(path)
    except (OSError, xml.ParseError) as error:
        raise Unreadable(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            names[(int(source[1]), int(source[2]))] = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
    implant = {key for key, name in names.items() if IMPLANT_NAME.search(name)}
    if not implant:
        raise Unreadable(f"{path} names no threshold or implant layer")
    unnamed = [f"{layer[0]}/{layer[1]} of {vt}" for vt, layer in CLASSES.values() if layer and layer not in implant]
    if unnamed:
        raise Unreadable(f"{path} does not name " + ", ".join(unnamed) + " as a threshold or implant layer")
    return names, implant


def split_class(name):
    match = STANDARD_CELL.match(name)
    return (match[1], match[2]) if match else (name, None)


def class_name(tag):
    return CLASSES[tag][0] if tag else "no class"


def move_of(old_name, new_name):
    return MOVES[split_class(old_name)[1], split_class(new_name)[1]]


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not layout.cells():
        raise Unreadable(f"{path} holds no cell")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def layer_name(key, names):
    return f"{key[0]}/{key[1]}" + (f" {names[key]}" if key in names else "")


def shape_list(layout, cell, key, flat):
    index = layout.find_layer(*key)
    if index is None:
        return []
    shapes = []
    walk = cell.begin_shapes_rec(index)
    if not flat:
        walk.max_depth = 0
    while not walk.at_end():
        shape, trans = walk.shape(), walk.trans()
        if shape.is_text():
            signature = f"text {shape.text.transformed(trans)}"
        else:
            signature = str(shape.polygon.transformed(trans))
        if shape.prop_id:
            signature += f" {sorted(shape.properties().items(), key=str)}"
        shapes.append(signature)
        walk.next()
    return sorted(shapes)


def differing_layers(old, new, old_cell, new_cell, flat):
    differ, repeated = {}, set()
    for key in sorted(layer_keys(old) | layer_keys(new)):
        before = collections.Counter(shape_list(old, old_cell, key, flat))
        after = collections.Counter(shape_list(new, new_cell, key, flat))
        if before == after:
            continue
        gone, added = before - after, after - before
        # Shapes that differ only in how often they repeat draw the same geometry. The kit's L
        # library draws some M1 pin labels twice where the R library draws them once, and the
        # top's GDS merge appends a master's shapes once for each GDS file that defines it (the
        # kit's library and each partition that uses the master), so such layers are kept apart
        # and listed, not failed.
        if set(before) == set(after):
            repeated.add(key)
        else:
            differ[key] = (sum(gone.values()), sum(added.values()))
    return differ, repeated


def references(cell):
    refs = []
    for inst in cell.each_inst():
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else ()
        place = (str(inst.cplx_trans), array, repr(sorted(inst.properties().items(), key=str)))
        name = inst.cell.name
        refs.append((place, split_class(name)[0], name))
    return sorted(refs)


def compare_references(old_cell, new_cell, swaps, problems):
    before, after = references(old_cell), references(new_cell)
    placed_before = collections.Counter(ref[:2] for ref in before)
    placed_after = collections.Counter(ref[:2] for ref in after)
    if placed_before != placed_after:
        gone = sorted((placed_before - placed_after).elements())
        added = sorted((placed_after - placed_before).elements())
        example = "; ".join(f"{name} at {place[0]} {place[2]}" for place, name in (gone + added)[:3])
        problems.append(f"{old_cell.name}: {len(gone)} references removed or moved and {len(added)} added or moved"
                        f" (not a change of threshold class), e.g. {example}")
        return len(before), 0
    changed = 0
    for (place, _, old_name), (_, _, new_name) in zip(before, after):
        if old_name == new_name:
            continue
        old_tag, new_tag = split_class(old_name)[1], split_class(new_name)[1]
        if (old_tag, new_tag) in MOVES:
            swaps[(old_name, new_name)] += 1
            changed += 1
        else:
            problems.append(f"{old_cell.name}: {old_name} became {new_name} at {place[0]} {place[2]}, "
                            f"{class_name(old_tag)} to {class_name(new_tag)}, not one of " + ", ".join(MOVES.values()))
    return len(before), changed


def main():
    if len(sys.argv) != 5:
        print("usage: gds_implant_diff.py OLD.gds NEW.gds TOPCELL REPORT.txt")
        sys.exit(1)
    old_path, new_path, top, report_path = sys.argv[1:5]
    lines = [f"gds implant diff: {old_path} against {new_path}, top cell {top}"]
    problems = []

    def finish():
        verdict = "PASS" if not problems else f"FAIL, {len(problems)} problems: " + " | ".join(problems[:8])
        lines.append(f"gds implant diff: {verdict}")
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
        print("\n".join(line for line in lines if not line.startswith(" ")))
        sys.exit(1 if problems else 0)

    try:
        names, implant = kit_layers(layer_properties)
        old, new = read(old_path), read(new_path)
    except Unreadable as error:
        problems.append(str(error))
        finish()
    lines.append("implant layers, named in " + layer_properties + ": "
                 + ", ".join(layer_name(key, names) for key in sorted(implant)))
    lines.append("threshold classes and the implant each draws over the RVT cell: "
                 + ", ".join(f"{vt} (_ASAP7_75t_{tag}) " + (layer_name(layer, names) if layer else "none")
                             for tag, (vt, layer) in CLASSES.items()))

    # the files and their top cell
    if old.dbu != new.dbu:
        problems.append(f"database units differ, {old.dbu} against {new.dbu}")
        finish()
    for path, layout in ((old_path, old), (new_path, new)):
        tops = sorted(cell.name for cell in layout.top_cells())
        if tops != [top]:
            problems.append(f"{path} has the top cells {', '.join(tops)}, not {top} alone")
    if problems:
        finish()

    # own shapes and references of every cell named in both files
    old_names = {cell.name for cell in old.each_cell()}
    new_names = {cell.name for cell in new.each_cell()}
    common = sorted(old_names & new_names)
    swaps = collections.Counter()
    changed_refs = {}
    shape_cells = reference_count = reference_problems = 0
    repeated_cells = {}
    for name in common:
        old_cell, new_cell = old.cell(name), new.cell(name)
        differ, repeated = differing_layers(old, new, old_cell, new_cell, flat=False)
        for key, (gone, added) in differ.items():
            problems.append(f"{name} own shapes on {layer_name(key, names)}: {gone} only in OLD, {added} only in NEW")
        shape_cells += bool(differ)
        if repeated:
            repeated_cells[name] = len(repeated)
        before = len(problems)
        count, changed = compare_references(old_cell, new_cell, swaps, problems)
        reference_problems += len(problems) - before
        reference_count += count
        if changed:
            changed_refs[name] = changed
    top_shapes = sum(old.cell(top).shapes(index).size() for index in old.layer_indexes())
    lines.append(f"own shapes: {len(common)} cells named in both files compared layer by layer, "
                 f"{top_shapes} in {top} itself, {shape_cells} cells differ")
    if repeated_cells:
        lines.append(f"own shapes repeated more often in one file than in the other, the same geometry, accepted: "
                     f"{len(repeated_cells)} cells, e.g. " + ", ".join(sorted(repeated_cells)[:6]))
        for name, count in sorted(repeated_cells.items()):
            lines.append(f"  {name}: {count} layers with repeated shapes")
    moves = collections.Counter()
    for (old_name, new_name), count in swaps.items():
        moves[move_of(old_name, new_name)] += count
    lines.append(f"references: {reference_count} compared in those cells, {sum(changed_refs.values())} swapped to a "
                 f"higher threshold class ({', '.join(f'{move} {moves[move]}' for move in MOVES.values())}), "
                 f"{reference_problems} cells with other changes")
    for name, changed in sorted(changed_refs.items()):
        lines.append(f"  {name}: {changed} references swapped")

    # cells in one file only must be the masters of a swap
    swapped_old = {old_name for old_name, _ in swaps}
    swapped_new = {new_name for _, new_name in swaps}
    for path, alone, allowed in ((old_path, old_names - new_names, swapped_old),
                                 (new_path, new_names - old_names, swapped_new)):
        stray = sorted(alone - allowed)
        if stray:
            problems.append(f"{len(stray)} cells only in {path} and in no swap: {', '.join(stray[:5])}")
    lines.append(f"cells in one file only: {len(old_names - new_names)} in OLD, {len(new_names - old_names)} in NEW")

    # the old and new master of each swap, flattened
    layer_pairs = collections.Counter()
    label_pairs = collections.Counter()
    master_moves = collections.Counter()
    for old_name, new_name in sorted(swaps):
        old_master, new_master = old.cell(old_name), new.cell(new_name)
        old_tag, new_tag = split_class(old_name)[1], split_class(new_name)[1]
        master_moves[move_of(old_name, new_name)] += 1
        empty = [f"{cell.name} in {path}" for path, cell in ((old_path, old_master), (new_path, new_master))
                 if cell.is_ghost_cell() or cell.bbox().empty()]
        if empty:
            problems.extend(f"{master} holds no shapes" for master in empty)
            continue
        differ, repeated = differing_layers(old, new, old_master, new_master, flat=True)
        layer_pairs.update(differ.keys())
        label_pairs.update(repeated)
        if not differ:
            problems.append(f"{old_name} and {new_name} are drawn alike, so NEW does not hold the "
                            f"{class_name(new_tag)} master's layout")
            continue
        outside = [layer_name(key, names) for key in differ if key not in implant]
        if outside:
            problems.append(f"{old_name} and {new_name} differ outside the implant layers, on {', '.join(outside)}")

        # each class's implant in its own master only
        own = {CLASSES[tag][1]: tag for tag in (old_tag, new_tag) if CLASSES[tag][1]}
        foreign = [layer_name(key, names) for key in differ if key in implant and key not in own]
        if foreign:
            problems.append(f"{old_name} and {new_name} differ on {', '.join(foreign)}, the implant of neither class")
        for key, tag in own.items():
            drawn_old = len(shape_list(old, old_master, key, flat=True))
            drawn_new = len(shape_list(new, new_master, key, flat=True))
            mine, other = (drawn_old, drawn_new) if tag == old_tag else (drawn_new, drawn_old)
            if not mine or other:
                problems.append(f"{old_name} and {new_name}: {layer_name(key, names)} has {drawn_old} shapes in the OLD "
                                f"master and {drawn_new} in the NEW, where the {class_name(tag)} master alone draws it")
    lines.append(f"swapped masters: {len(swaps)} pairs compared flattened ("
                 + ", ".join(f"{move} {master_moves[move]}" for move in MOVES.values()) + "), differing on "
                 + (", ".join(f"{layer_name(key, names)} ({count} pairs)" for key, count in sorted(layer_pairs.items()))
                    or "no layer"))
    if label_pairs:
        lines.append("shapes repeated more often in one master of a pair than in the other, the same geometry, accepted: "
                     + ", ".join(f"{layer_name(key, names)} ({count} pairs)" for key, count in sorted(label_pairs.items())))
    for (old_name, new_name), count in sorted(swaps.items()):
        lines.append(f"  {old_name} -> {new_name} ({move_of(old_name, new_name)}): {count} references")
    finish()


if __name__ == "__main__":
    main()
