#!/usr/bin/env python3
# usage: leakage_table.py LEVEL DEF OUT.csv TT_LIB_LIST SS_LIB_LIST [MACRO_PATTERN ...]
import csv
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

# the kit names its HVT cells _ASAP7_75t_SRAM
CLASSES = {"SRAM": "HVT", "R": "RVT", "L": "LVT", "SL": "SLVT"}
CLASS_ORDER = ("HVT", "RVT", "LVT", "SLVT", "none")
GROUP_ORDER = ("clock tree", "registers", "logic", "fill")
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
MICROWATTS = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}

SUFFIX = re.compile(r"_ASAP7_75t_(SRAM|SL|R|L)$")
UNIT = re.compile(r'\bleakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([a-zA-Z]+)')
LIBERTY_TOKEN = re.compile(
    r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*"?(\w+)'
    r"|\b(ff|latch|leakage_power)\s*\([^)]*\)\s*\{([^{}]*)"
    r'|\bcell_leakage_power\s*:\s*"?([-+\d.eE]+)'
    r"|\b(clock_gating_integrated_cell)\b"
)
PG_PIN = re.compile(r'\brelated_pg_pin\s*:\s*"?(\w+)')
VALUE = re.compile(r'\bvalue\s*:\s*"?([-+\d.eE]+)')
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"leakage table: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="latin-1") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror or error}")


def read_liberty(list_path):
    paths = [line.strip() for line in read_text(list_path).splitlines()]
    paths = [path for path in paths if path and not path.startswith("#")]
    if not paths:
        fail(f"{list_path} lists no Liberty file")
    cells, origin = {}, {}
    for path in paths:
        text = read_text(path)
        unit = UNIT.search(text)
        if not unit or unit.group(2) not in MICROWATTS:
            fail(f"{path} has no leakage_power_unit in pW, nW, uW, mW or W")
        scale = float(unit.group(1)) * MICROWATTS[unit.group(2)]
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            name, pin, direction, group, body, total, gate = match.groups()
            if name:
                if name in origin:
                    fail(f"cell {name} is in both {origin[name]} and {path}")
                origin[name] = path
                cell = cells[name] = {"name": name, "pins": {}, "states": defaultdict(list), "total": None,
                                      "sequential": False, "gate": False, "file": path}
            elif cell is None:
                continue
            elif pin:
                cell["pins"][pin] = direction
            elif group == "leakage_power":
                value = VALUE.search(body)
                if not value:
                    fail(f"a leakage_power group of {cell['name']} in {path} has no value")
                related = PG_PIN.search(body)
                cell["states"][related.group(1) if related else ""].append(float(value.group(1)) * scale)
            elif group:
                cell["sequential"] = True
            elif total:
                cell["total"] = float(total) * scale
            elif gate:
                cell["gate"] = True
        if path not in origin.values():
            fail(f"{path} has no cells")

    # equal weight for every stated condition, summed over the supply pins
    for cell in cells.values():
        if cell["total"] is None and cell["states"]:
            cell["total"] = sum(sum(values) / len(values) for values in cell["states"].values())
    return cells


def statements(text, keyword, path):
    start = re.search(rf"(?m)^[ \t]*{keyword}[ \t]+(\d+)[ \t]*;", text)
    if not start:
        return None
    end = text.find(f"END {keyword}", start.end())
    if end < 0:
        fail(f"{path} has no END {keyword}")
    body = re.sub(r"(?m)^[ \t]*#.*$", "", text[start.end():end])
    pieces = [piece for piece in body.split(";") if piece.strip()]
    if len(pieces) != int(start.group(1)):
        fail(f"{path} declares {start.group(1)} {keyword} but holds {len(pieces)}")
    return pieces


def read_def(path):
    text = read_text(path)
    pieces = statements(text, "COMPONENTS", path)
    if not pieces:
        fail(f"{path} has no COMPONENTS")
    masters = {}
    for piece in pieces:
        words = piece.split()
        if len(words) < 3 or words[0] != "-" or words[2].startswith("+"):
            fail(f"cannot parse component '{' '.join(words)[:100]}' in {path}")
        if not {"PLACED", "FIXED", "COVER"} & set(words[3:]):
            fail(f"component {words[1]} ({words[2]}) is not placed in {path}")
        masters[words[1]] = words[2]

    clock_pins = []
    for piece in statements(text, "NETS", path) or []:
        if "CLOCK" not in piece or not re.search(r"\+\s*USE\s+CLOCK\b", piece):
            continue
        name = piece.split()[1]
        for instance, pin in CONNECTION.findall(re.split(r"\s\+\s", piece, 1)[0]):
            clock_pins.append((name, instance, pin))
    return masters, clock_pins


def main():
    if len(sys.argv) < 6:
        fail("usage: leakage_table.py LEVEL DEF OUT.csv TT_LIB_LIST SS_LIB_LIST [MACRO_PATTERN ...]")
    level, def_path, out_path, tt_list, ss_list = sys.argv[1:6]
    patterns = sys.argv[6:]
    masters, clock_pins = read_def(def_path)
    corners = (read_liberty(tt_list), read_liberty(ss_list))

    # static group of each master
    kinds = {}
    for master in sorted(set(masters.values())):
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            kinds[master] = ("none", "macros", 0.0, 0.0)
            continue
        suffix = SUFFIX.search(master)
        fill = master.startswith(FILL_PREFIXES)
        if not suffix and not fill:
            fail(f"master {master} has no threshold suffix and is neither fill nor a macro")
        threshold = CLASSES[suffix.group(1)] if suffix else "none"
        leakage = []
        for list_path, cells in zip((tt_list, ss_list), corners):
            cell = cells.get(master)
            if cell is None and not fill:
                fail(f"placed cell {master} is in no Liberty file of {list_path}")
            if cell is not None and cell["total"] is None and not fill:
                fail(f"cell {master} has no leakage in {cell['file']}")
            leakage.append((cell["total"] or 0.0) if cell else 0.0)
        tt_cell = corners[0].get(master)
        if fill:
            group = "fill"
        elif tt_cell["gate"]:
            group = "clock tree"
        elif tt_cell["sequential"]:
            group = "registers"
        else:
            group = "logic"
        kinds[master] = (threshold, group, *leakage)

    # drivers of clock nets
    drivers = set()
    for net, instance, pin in clock_pins:
        if instance == "PIN":
            continue
        master = masters.get(instance)
        if master is None:
            fail(f"clock net {net} connects {instance}, which is not a component")
        if kinds[master][1] in ("macros", "fill"):
            continue
        direction = corners[0][master]["pins"].get(pin)
        if direction is None:
            fail(f"pin {pin} of cell {master} on clock net {net} is not in {corners[0][master]['file']}")
        if direction == "output":
            drivers.add(instance)

    table = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, master in masters.items():
        threshold, group, tt, ss = kinds[master]
        if instance in drivers:
            group = "clock tree"
        for key in ((threshold, group), (threshold, "all"), ("all", "total")):
            if group == "macros" and key != (threshold, group):
                continue
            row = table[key]
            row[0] += 1
            row[1] += tt
            row[2] += ss

    rows = []
    for threshold in CLASS_ORDER:
        for group in GROUP_ORDER + ("all",):
            if (threshold, group) in table:
                cells, tt, ss = table[threshold, group]
                rows.append([level, threshold, group, cells, f"{tt:.4f}", f"{ss:.4f}"])
    if ("none", "macros") in table:
        rows.append([level, "none", "macros", table["none", "macros"][0], "", ""])
    cells, tt, ss = table["all", "total"]
    rows.append([level, "all", "total", cells, f"{tt:.4f}", f"{ss:.4f}"])

    header = ["level", "class", "group", "cells", "tt_uw", "ss_uw"]
    with open(out_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)

    print(f"{level}: {len(masters)} components, {len({net for net, _, _ in clock_pins})} clock nets, "
          f"{len(drivers)} clock net drivers")
    if any(threshold == "HVT" for threshold, _ in table):
        print(f"{level}: class HVT is the kit's _ASAP7_75t_SRAM cells")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) if i < 3 else str(value).rjust(width)
                        for i, (value, width) in enumerate(zip(row, widths))))


if __name__ == "__main__":
    main()
