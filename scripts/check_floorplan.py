#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
TOLERANCE = 2.0
MIN_CHANNEL = 5.0
MIRRORED_SOUTH_ROW = {"cvb_writer"}
TOP_LAYER = 6

# edge of each port group, and the stretch of that edge as fractions from the
# west or the north end
PIN_PLAN = {
    "cvb_tile": [
        (r"(left_|config_).*|clk|rst_n|scan_en", "west", 0.0, 1.0),
        (r"right_in.*|scan_in.*", "north", 0.0, 0.5),
        (r"right_out.*|scan_out.*", "south", 0.5, 1.0),
        (r"word_.*|stall", "east", 0.0, 1.0),
    ],
    "cvb_writer": [
        (r"word0_.*", "west", 0.0, 0.25),
        (r"word1_.*", "west", 0.25, 0.5),
        (r"word2_.*", "west", 0.5, 0.75),
        (r"word3_.*", "west", 0.75, 1.0),
        (r"stall|config_.*|clk|rst_n|scan_en|scan_in.*", "west", 0.0, 1.0),
        (r"cost_.*", "east", 0.0, 1.0),
        (r"scan_out.*", "south", 0.0, 0.5),
    ],
}


def read_settings(path):
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    for line in open(path):
        line = line.split("#")[0].strip()
        include = re.match(r"-?include\s+(\S+)", line)
        if include:
            name = include.group(1).replace("$(LEVEL_DIR)", folder)
            if os.path.exists(name):
                for key, value in read_settings(name).items():
                    settings.setdefault(key, value)
            continue
        assignment = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if assignment:
            settings[assignment.group(1)] = assignment.group(2).strip()
    return settings


def read_lefs(paths):
    sizes = {}
    classes = {}
    signal_pin = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and macro not in signal_pin \
                    and pin not in ("VDD", "VSS"):
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                signal_pin[macro] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return sizes, classes, signal_pin


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "tracks": {}, "nets": {},
              "supply_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units,
                               (x + count_x * step_x) / units, (y + count_y * step_y) / units))
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, _, step, layer = track.groups()
        design["tracks"][(layer, axis)] = (int(start) / units, int(step) / units)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1), re.S):
        name, master, rest = entry.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            design["components"][unescape(name)] = (
                master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            design["components"][unescape(name)] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.S):
        name, _, rest = entry.groups()
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not shape or not place:
            design["pins"][name] = None
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        x1, y1, x2, y2 = (int(value) / units for value in shape.groups()[1:])
        design["pins"][name] = (shape.group(1), x + min(x1, x2), y + min(y1, y2),
                                x + max(x1, x2), y + max(y1, y2))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            name, rest = entry.groups()
            design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in
                                              re.findall(r"\( (\S+) (\S+) \)", rest)]
    return design


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 99


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and \
        first[1] < second[3] and second[1] < first[3]


def check(level, settings, design, sizes, classes, signal_pin):
    failures = []
    components = design["components"]

    # settings
    if layer_number(settings.get("MAX_ROUTING_LAYER", "")) > TOP_LAYER:
        failures.append(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, "
                        f"above M{TOP_LAYER}")
    target = settings.get("PARTITION_UTILIZATION")
    if target is None:
        failures.append("settings: no PARTITION_UTILIZATION")
        target = 0.0
    target = float(target)

    # outline and utilization
    if not design["rows"]:
        failures.append("outline: no rows")
        return failures
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unplaced = []
    for name, (master, x, y, _) in components.items():
        if master not in sizes:
            failures.append(f"cells: no LEF for {master} ({name})")
            continue
        if x is None:
            unplaced.append(name)
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        used += width * height
    if unplaced:
        failures.append(f"cells: {len(unplaced)} not placed, such as {unplaced[0]}")
    utilization = 100.0 * used / core_area
    print(f"utilization: {utilization:.1f}% of a {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um core, target {target:.0f}%")
    if abs(utilization - target) > TOLERANCE:
        failures.append(f"utilization: {utilization:.1f}%, not within {TOLERANCE:.0f} points "
                        f"of {target:.0f}%")

    # macros: orientation, track grid, keep-out and the channel their pins face
    macros = {name: entry for name, entry in components.items()
              if classes.get(entry[0]) == "BLOCK"}
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    boxes = {}
    for name, (master, x, y, orientation) in macros.items():
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
    for name, (master, x, y, orientation) in sorted(macros.items()):
        box = boxes[name]
        # the writer's south row is mirrored so that its read pins face the middle channel
        south = level in MIRRORED_SOUTH_ROW and box[1] + box[3] < core[1] + core[3]
        allowed = {"FS": "MX", "S": "R180"} if south else {"N": "R0", "FN": "MY"}
        if orientation not in allowed:
            names = " or ".join(f"{label} ({code})" for code, label in allowed.items())
            failures.append(f"macro: {name} is {orientation}, not {names}")
            continue
        pin_x, pin_y = signal_pin[master]
        if orientation in ("FS", "S"):
            pin_y = sizes[master][1] - pin_y
        grid = design["tracks"].get(("M4", "Y"))
        if grid and abs(((y + pin_y - grid[0]) / grid[1]) % 1.0 - 0.5) < 0.49:
            failures.append(f"macro: {name} pins are off the M4 tracks")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                failures.append(f"macro: {name} overlaps {other}")
        # the pin edge is west for R0 and MX and east for MY and R180
        if orientation in ("N", "FS"):
            facing = [box[0] - other_box[2] for other_box in boxes.values()
                      if other_box[2] <= box[0] and other_box[1] < box[3] and box[1] < other_box[3]]
            facing.append(box[0] - core[0])
        else:
            facing = [other_box[0] - box[2] for other_box in boxes.values()
                      if other_box[0] >= box[2] and other_box[1] < box[3] and box[1] < other_box[3]]
            facing.append(core[2] - box[2])
        if min(facing) < MIN_CHANNEL:
            failures.append(f"macro: {name} faces {min(facing):.2f} um, under a channel of "
                            f"{MIN_CHANNEL} um")
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for cell, (master, x, y, _) in components.items():
            if cell in macros or x is None or master not in sizes:
                continue
            width, height = sizes[master]
            if overlaps(keepout, (x, y, x + width, y + height)):
                failures.append(f"keep-out: {cell} lies within the halo of {name}")
                break
    if macros:
        print(f"macros: {len(macros)} checked")

    # pins: sides, stretches and layers
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    plan = PIN_PLAN.get(level)
    if plan is None:
        failures.append(f"pins: no plan for {level}")
        plan = []
    placed_pins = 0
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            failures.append(f"pin: {name} is not placed")
            continue
        layer, x1, y1, x2, y2 = pin
        if layer_number(layer) > TOP_LAYER:
            failures.append(f"pin: {name} is on {layer}")
        edges = [edge for edge, touches in (("west", x1 <= die[0]), ("east", x2 >= die[2]),
                                            ("south", y1 <= die[1]), ("north", y2 >= die[3]))
                 if touches]
        rule = next((entry for entry in plan if re.fullmatch(entry[0], name)), None)
        if rule is None:
            failures.append(f"pin: {name} has no edge in the plan")
            continue
        _, edge, low, high = rule
        if edge not in edges:
            failures.append(f"pin: {name} is on the {'/'.join(edges) or 'inside'} edge, "
                            f"not {edge}")
            continue
        if edge in ("west", "east"):
            along = (die[3] - (y1 + y2) / 2) / height
        else:
            along = ((x1 + x2) / 2 - die[0]) / width
        if not low <= along <= high:
            failures.append(f"pin: {name} lies at {along:.2f} of the {edge} edge, "
                            f"outside {low} to {high}")
        placed_pins += 1
    print(f"pins: {placed_pins} of {len(design['pins'])} on their edges")

    for layer in sorted(design["supply_layers"]):
        if layer_number(layer) > TOP_LAYER:
            failures.append(f"grid: supply wires on {layer}")

    failures += check_chains(design)
    return failures


def check_chains(design):
    failures = []
    components = design["components"]
    scan_flops = {name for name, entry in components.items() if entry[0].startswith("SDF")}
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    if not design["nets"]:
        return ["chains: the DEF has no nets"]

    def next_stop(net):
        # breadth-first through buffers and inverters to the next scan input
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if inst in scan_flops and pin == "SI":
                    return ("flop", inst)
                master = components.get(inst, ("",))[0]
                if master.startswith("DLL") and pin == "D":
                    return ("latch", inst)
                if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                    queue.append(net_of.get((inst, "Y")))
        return None

    stitched = 0
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        if net is None:
            failures.append(f"chain {chain}: {port} drives nothing")
            continue
        flops = 0
        latches = 0
        ending = None
        visited = set()
        while True:
            stop = next_stop(net)
            if stop is None:
                ending = "nothing"
                break
            kind, name = stop
            if kind == "port":
                ending = name
                break
            if name in visited:
                ending = "a loop"
                break
            visited.add(name)
            if kind == "flop":
                flops += 1
                net = net_of.get((name, "QN"))
            else:
                latches += 1
                net = net_of.get((name, "Q"))
            if net is None:
                ending = f"{name} with no output"
                break
        print(f"chain {chain}: {flops} flops, {latches} lockup latch, ends at {ending}")
        stitched += flops
        if ending != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: ends at {ending}, not scan_out[{chain}]")
        if latches != 1:
            failures.append(f"chain {chain}: {latches} lockup latches, not one")
        if flops == 0:
            failures.append(f"chain {chain}: no flops")
    if stitched != len(scan_flops):
        failures.append(f"chains: {stitched} of {len(scan_flops)} scan flops stitched")
    return failures


def main():
    if len(sys.argv) < 5:
        print("usage: check_floorplan.py LEVEL SETTINGS DEF LEF...")
        return 2
    level, settings_path, def_path = sys.argv[1:4]
    settings = read_settings(settings_path)
    sizes, classes, signal_pin = read_lefs(sys.argv[4:])
    design = read_def(def_path)
    failures = check(level, settings, design, sizes, classes, signal_pin)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{level}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
