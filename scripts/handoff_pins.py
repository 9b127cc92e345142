#!/usr/bin/env python3
import collections
import re
import sys

PARTITIONS = {"cvb_tile": "u_tile", "cvb_writer": "u_writer"}

# cells that the top's nets pass through on the way between two pins
PASS_CELLS = re.compile(r"^(BUF|INV|HB[0-9]|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_def(path):
    design = {"pins": [], "components": {}, "nets": {}}
    section = None
    net = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                origin = (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None
                design["components"][unescape(words[1])] = (words[2], origin)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": unescape(words[1]), "net": unescape(words[4]), "direction": "",
                           "use": "SIGNAL", "shapes": [], "origin": None}
                    design["pins"].append(pin)
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    pin["shapes"].append((layer.group(1), *map(int, layer.groups()[1:])))
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    pin["origin"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    design["nets"][net] = []
                    words = words[2:]
                if net is None:
                    continue
                text = " ".join(words)
                head = re.split(r"(?:^|\s)[+;]", text)[0]
                for component, terminal in re.findall(r"\( (\S+) (\S+) \)", head):
                    design["nets"][net].append((unescape(component), unescape(terminal)))
                if head != text:
                    net = None
    return design


def unescape(name):
    return name.replace("\\", "")


def transform(x, y, orientation, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


# layer and bounding box of a pin's first shape, in the block's frame
def pin_box(pin):
    layer, left, bottom, right, top = pin["shapes"][0]
    x, y, orientation = pin["origin"]
    corners = [transform(px, py, orientation, 0, 0) for px, py in ((left, bottom), (right, top))]
    xs = [x + cx for cx, _ in corners]
    ys = [y + cy for _, cy in corners]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def edge_of(box, die):
    left, bottom, right, top = box
    edges = [name for name, touches in (
        ("west", left <= die[0]), ("east", right >= die[2]),
        ("south", bottom <= die[1]), ("north", top >= die[3])) if touches]
    return "/".join(edges) or "inside"


# partition pins and top ports that a net reaches through buffers and inverters
def trace(top, terminals, start_net):
    seen = {start_net}
    queue = [(start_net, 0)]
    reached = set()
    cells = set()
    inverted = set()
    while queue:
        net, inversions = queue.pop()
        for component, terminal in top["nets"][net]:
            if component == "PIN":
                reached.add(("port", terminal, inversions % 2))
                continue
            master = top["components"][component][0]
            if any(component.startswith(prefix) and master == level
                   for level, prefix in PARTITIONS.items()):
                reached.add((component, terminal, inversions % 2))
                continue
            if PASS_CELLS.match(master):
                step = 1 if INVERTING.match(master) else 0
                for _, other in terminals[component]:
                    if other not in seen:
                        seen.add(other)
                        queue.append((other, inversions + step))
            else:
                cells.add(component)
    return reached, cells


def main():
    top_path, tile_path, writer_path, table_path, summary_path = sys.argv[1:6]
    top = read_def(top_path)
    blocks = {"cvb": top, "cvb_tile": read_def(tile_path), "cvb_writer": read_def(writer_path)}
    for level, design in blocks.items():
        if design.get("name") != level:
            sys.exit(f"handoff pins: the DEF given for {level} holds {design.get('name')}")

    # every terminal on each top net, and each top net by partition pin
    pin_nets = {}
    for net, connections in top["nets"].items():
        for component, terminal in connections:
            pin_nets[(component, terminal)] = net
    instances = {level: sorted(name for name, (master, _) in top["components"].items() if master == level)
                 for level in PARTITIONS}
    if not instances["cvb_tile"] or not instances["cvb_writer"]:
        sys.exit("handoff pins: the top DEF places no partition")

    terminals = collections.defaultdict(list)
    for net, connections in top["nets"].items():
        for component, terminal in connections:
            terminals[component].append((terminal, net))
    traces = {}

    def meets(component, terminal, net):
        if net is None:
            return "", "unconnected", 0
        if net not in traces:
            traces[net] = trace(top, terminals, net)
        reached, cells = traces[net]
        others = sorted(f"{'port ' if where == 'port' else where + '/'}{name}{' (inverted)' if odd else ''}"
                        for where, name, odd in reached if (where, name) != (component, terminal)
                        and not (component == "PIN" and where == "port" and name == terminal))
        return net, " ".join(others) or "-", len(cells)

    rows = []
    for level, design in blocks.items():
        units = design["units"]
        for pin in sorted(design["pins"], key=lambda pin: pin["name"]):
            if pin["origin"] is None or not pin["shapes"]:
                sys.exit(f"handoff pins: {level} pin {pin['name']} is not placed")
            layer, box = pin_box(pin)
            edge = edge_of(box, design["die"])
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            common = [level, pin["name"], pin["direction"].lower(), pin["use"].lower(), edge, layer,
                      f"{x:.3f}", f"{y:.3f}"]
            if pin["use"] in ("POWER", "GROUND"):
                layers = sorted({shape[0] for shape in pin["shapes"]})
                rows.append(common[:4] + ["grid", ",".join(layers), "-", "-", "-", "-", "-", "-", "-",
                                          f"{len(pin['shapes'])} shapes"])
                continue
            if level == "cvb":
                net, other, cells = meets("PIN", pin["name"], pin["net"])
                rows.append(common + ["-", "-", "-", net, other, str(cells)])
                continue
            width = design["die"][2] - design["die"][0]
            height = design["die"][3] - design["die"][1]
            for instance in instances[level]:
                origin_x, origin_y, orientation = top["components"][instance][1]
                tx, ty = transform(x * units, y * units, orientation, width, height)
                net, other, cells = meets(instance, pin["name"], pin_nets.get((instance, pin["name"])))
                rows.append(common + [instance, f"{(origin_x + tx) / units:.3f}", f"{(origin_y + ty) / units:.3f}",
                                      net or "-", other, str(cells)])

    header = ["level", "port", "direction", "use", "edge", "layer", "x_um", "y_um",
              "instance", "top_x_um", "top_y_um", "top_net", "meets", "top_cells"]
    with open(table_path, "w") as table:
        table.write(f"# Generated by scripts/handoff_pins.py from {top_path}, {tile_path} and {writer_path}.\n")
        table.write("# Positions are pin centres: x_um and y_um in the level's own frame, top_x_um and top_y_um\n")
        table.write("# in the top's frame. meets lists the partition pins and top ports that the top net reaches\n")
        table.write("# through buffers and inverters, and top_cells counts the other top cells on the way.\n")
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    # ports grouped by bus, edge and layer, for the documents
    groups = collections.OrderedDict()
    for row in rows:
        level, name, direction, use, edge, layer = row[:6]
        if use != "signal" or (level != "cvb" and row[8] != instances[level][0]):
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        key = (level, edge, layer, bus, direction)
        groups.setdefault(key, []).append((name, float(row[6]), float(row[7])))
    with open(summary_path, "w") as summary:
        summary.write(f"# Generated by scripts/handoff_pins.py from {top_path}, {tile_path} and {writer_path}.\n")
        summary.write("level\tedge\tlayer\tport\tdirection\tbits\tfrom_um\tto_um\n")
        for (level, edge, layer, bus, direction), pins in groups.items():
            along = [y if edge in ("west", "east") else x for _, x, y in pins]
            summary.write(f"{level}\t{edge}\t{layer}\t{bus}\t{direction}\t{len(pins)}\t"
                          f"{min(along):.3f}\t{max(along):.3f}\n")
    print(f"handoff pins: {len(rows)} rows in {table_path}")


if __name__ == "__main__":
    main()
