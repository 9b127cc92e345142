#!/usr/bin/env python3
import glob
import json
import os
import re
import sys

from check_floorplan import read_def, read_lefs

SLVT_LIMIT = 25.0
UTILIZATION = {"cvb_tile": 58.0, "cvb_writer": 52.0}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 10.0
IR_LIMIT = 2.5
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270"}
PIN_SIDES = [(r"feat_.*", "west"), (r"cost_.*", "east"), (r"clk|rst_n|scan_.*", "south")]

flow = "build/flow"
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
views = os.environ.get("CHECK_VIEWS", f"{flow}/abstract")
netlist_list = sys.argv[1]
signoff_runs = sys.argv[2] if len(sys.argv) > 2 else None
rows = []
misses = []


def fail(message):
    print(f"design figures: FAIL, {message}")
    sys.exit(1)


def record(figure, value, target, met):
    rows.append((figure, value, target, "met" if met else "MISSED"))
    if not met:
        misses.append(figure)


# Each level's sign-off run and layout variant are release 1.0's unless
# CHECK_SIGNOFF_<level> and CHECK_VARIANT_<level> are set. A folder given
# after the netlists replaces the sign-off runs with its own, one per level.
def signoff_report(level):
    if signoff_runs:
        return f"{signoff_runs}/{level}/report.json"
    return os.environ.get(f"CHECK_SIGNOFF_{level}", f"build/signoff/{level}") + "/report.json"


def layout(level):
    base = f"{flow}/{level}/results/asap7/{level}/" + os.environ.get(f"CHECK_VARIANT_{level}", "base")
    for stage, name in (("routed", "6_final.def"), ("placed", "3_place.def")):
        if os.path.exists(f"{base}/{name}"):
            return stage, f"{base}/{name}"
    fail(f"{level} has no placed or routed DEF in {base}")


# threshold voltage shares, from the netlists that the timing reads
try:
    netlists = open(netlist_list).read().split()
except OSError:
    fail(f"cannot read {netlist_list}")
for path in netlists:
    text = open(path).read()
    level = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    # HVT cells, the kit's _ASAP7_75t_SRAM class, count among the logic cells
    cells = re.findall(r"^\s*(\w+)_ASAP7_75t_(SRAM|SL|R|L)\s", text, re.M)
    logic = [vt for name, vt in cells if not name.startswith(PHYSICAL)]
    if not logic:
        fail(f"no kit cells in {path}")
    share = 100.0 * logic.count("SL") / len(logic)
    record(f"SLVT share, {level}", f"{share:.1f}% of {len(logic)}", f"at most {SLVT_LIMIT:.0f}%",
           share <= SLVT_LIMIT)

lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL", "SRAM")]
lefs += [f"{platform}/lef/fakeram7_64x256.lef", f"{platform}/lef/fakeram_256x128.lef"]
lefs += glob.glob(f"{views}/*/*.lef")
sizes, classes, _ = read_lefs(lefs)
site_height = {}
for match in re.finditer(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lefs[0]).read(), re.M | re.S):
    site_height[match.group(1)] = float(match.group(3))

# partition utilization, cells, taps and macros over the rows
for level, target in UTILIZATION.items():
    stage, path = layout(level)
    design = read_def(path)
    area = 0.0
    for name, (master, *_) in design["components"].items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            fail(f"{master} of {path} is in no LEF")
        area += sizes[master][0] * sizes[master][1]
    # the core is the box around the rows, which stop at the macros
    rows_text = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", open(path).read(), re.M)
    if not rows_text:
        fail(f"{path} has no rows")
    units = design["units"]
    x1 = min(int(x) for _, x, _, _, _ in rows_text) / units
    y1 = min(int(y) for _, _, y, _, _ in rows_text) / units
    x2 = max(int(x) + int(count) * int(step) for _, x, _, count, step in rows_text) / units
    y2 = max(int(y) / units + site_height[site] for site, _, y, _, _ in rows_text)
    core = (x2 - x1) * (y2 - y1)
    utilization = 100.0 * area / core
    try:
        utilization = json.load(open(signoff_report(level)))["figures"]["utilisation_pct"]
        stage = "sign-off"
    except (OSError, KeyError, ValueError, TypeError):
        pass
    record(f"utilization, {level} ({stage})", f"{utilization:.1f}%", f"{target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%",
           abs(utilization - target) <= UTILIZATION_TOLERANCE)

# the top's blocks, channels, macros and pins
stage, path = layout("cvb")
design = read_def(path)
components = design["components"]


def box(name):
    if name not in components or components[name][1] is None:
        fail(f"{name} is not placed in {path}")
    master, x, y, orientation = components[name]
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height, ORIENTATION.get(orientation, orientation)


tiles = [box(f"u_tile{index}") for index in range(4)]
writer = box("u_writer")
for index, tile in enumerate(tiles):
    record(f"u_tile{index} orientation", tile[4], "R0", tile[4] == "R0")
record("u_writer orientation", writer[4], "R0", writer[4] == "R0")
for index in range(3):
    north, south = tiles[index], tiles[index + 1]
    gap = north[1] - south[3]
    record(f"channel u_tile{index} to u_tile{index + 1}", f"{gap:.2f} um", f"0 to {CHANNEL_LIMIT:.0f} um",
           0 <= gap <= CHANNEL_LIMIT)
gap = writer[0] - max(tile[2] for tile in tiles)
record("channel tiles to u_writer", f"{gap:.2f} um", f"0 to {CHANNEL_LIMIT:.0f} um", 0 <= gap <= CHANNEL_LIMIT)

# line SRAMs: the west column mirrored, the east column R0
srams = sorted((box(name)[0], name) for name, (master, *_) in components.items() if master == "fakeram7_64x256")
if len(srams) != 6:
    fail(f"{len(srams)} line SRAMs in {path}, not 6")
for index, (x, name) in enumerate(srams):
    expected = "MY" if index < 3 else "R0"
    orientation = box(name)[4]
    record(f"{name} orientation", orientation, expected, orientation == expected)

# pin sides
die_x1, die_y1, die_x2, die_y2 = design["die"]
wrong = []
for name, shape in design["pins"].items():
    rule = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name.split("[")[0])), None)
    if rule is None:
        continue
    if shape is None:
        wrong.append(f"{name} unplaced")
        continue
    _, x1, y1, x2, y2 = shape
    distances = {"west": x1 - die_x1, "east": die_x2 - x2, "south": y1 - die_y1, "north": die_y2 - y2}
    side = min(distances, key=distances.get)
    if side != rule:
        wrong.append(f"{name} {side}")
record("top pins on their edges", f"{len(wrong)} wrong" + (f" ({', '.join(wrong[:4])})" if wrong else ""),
       "feat_ west, cost_ east, clk, rst_n, scan_ south", not wrong)

# static IR drop of the top plus each partition, by rail
drops = {}
for level in ("cvb", "cvb_tile", "cvb_writer"):
    report = signoff_report(level)
    try:
        items = json.load(open(report))["checks"]["ir"]["items"]
    except (OSError, KeyError, ValueError, TypeError):
        record(f"IR drop, {level}", "no sign-off figure", "", False)
        continue
    for item in items:
        rail = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) %", item["text"])
        if not rail or not value:
            fail(f"cannot read the IR item '{item['name']}: {item['text']}' of {report}")
        drops[(level, rail.group(1))] = float(value.group(1))
for partition in ("cvb_tile", "cvb_writer"):
    for rail in ("VDD", "VSS"):
        if ("cvb", rail) in drops and (partition, rail) in drops:
            total = drops[("cvb", rail)] + drops[(partition, rail)]
            record(f"IR drop {rail}, top and {partition}", f"{drops[('cvb', rail)]:.2f} + "
                   f"{drops[(partition, rail)]:.2f} = {total:.2f}%", f"at most {IR_LIMIT}%", total <= IR_LIMIT)

width = max(len(row[0]) for row in rows)
for figure, value, target, verdict in rows:
    print(f"{figure:<{width}}  {value:<28} {target:<32} {verdict}")
if misses:
    print(f"design figures: FAIL, {len(misses)} of {len(rows)} missed: {', '.join(misses)}")
    sys.exit(1)
print(f"design figures: PASS, {len(rows)} figures met")
