#!/usr/bin/env python3
import re
import sys
from collections import OrderedDict

LIMIT = 25.0
INSTANCES = OrderedDict([
    ("u_tile0", "cvb_tile"), ("u_tile1", "cvb_tile"), ("u_tile2", "cvb_tile"),
    ("u_tile3", "cvb_tile"), ("u_writer", "cvb_writer"),
])


def fail(message):
    print(f"budget correlation: FAIL, {message}")
    sys.exit(1)


def slack(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read the slack '{text}' in {where}")


def read_table(path, key_columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    if "setup" not in header or "hold" not in header:
        fail(f"{path} has no setup and hold columns")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"cannot read line {number} of {path}")
        row = dict(zip(header, fields))
        key = tuple(row[column] for column in key_columns)
        key = key[0] if len(key) == 1 else key
        table[key] = (slack(row["setup"], f"{path}:{number}"), slack(row["hold"], f"{path}:{number}"))
    if not table:
        fail(f"{path} lists no ports")
    return table


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


# budget tables by level: setup from the slow corner, hold from the fast one
folder = sys.argv[1]
budget = {}
for level in set(INSTANCES.values()):
    slow = read_table(f"{folder}/{level}_slow.ports", ["port"])
    fast = read_table(f"{folder}/{level}_fast.ports", ["port"])
    budget[level] = {port: (slow[port][0], fast.get(port, (None, None))[1]) for port in slow}

flat_slow = read_table(f"{folder}/func_slow.ports", ["instance", "port"])
flat_fast = read_table(f"{folder}/func_fast.ports", ["instance", "port"])

failures = []
unused = []
detail = open(f"{folder}/budget_correlation.txt", "w")
print("instance\tport\tbudget setup\tflat setup\tbudget hold\tflat hold", file=detail)

for instance, level in INSTANCES.items():
    groups = OrderedDict()
    for port, (budget_setup, budget_hold) in sorted(budget[level].items()):
        if (instance, port) not in flat_slow or (instance, port) not in flat_fast:
            fail(f"{instance}/{port} is missing from the flat timing")
        flat_setup = flat_slow[(instance, port)][0]
        flat_hold = flat_fast[(instance, port)][1]
        print(f"{instance}\t{port}\t{budget_setup}\t{flat_setup}\t{budget_hold}\t{flat_hold}", file=detail)
        group = groups.setdefault(bus(port), {"bits": 0, "setup": None, "hold": None, "unused": 0})
        group["bits"] += 1
        for check, budgeted, flat in (("setup", budget_setup, flat_setup), ("hold", budget_hold, flat_hold)):
            if budgeted is None and flat is None:
                continue
            if flat is None:
                group["unused"] += 1
                continue
            if budgeted is None:
                failures.append(f"{instance}/{port} has a flat {check} path but no budgeted one")
                continue
            optimism = budgeted - flat
            if group[check] is None or optimism > group[check][0]:
                group[check] = (optimism, port, budgeted, flat)
            if optimism > LIMIT:
                failures.append(f"{instance}/{port} {check} budget {budgeted:.1f} ps, flat {flat:.1f} ps")

    print(f"\n{instance} ({level}): budgeted slack minus flat slack, worst bit of each port, in ps")
    print(f"{'port':<20} {'bits':>4}  {'setup':>8} {'budget':>8} {'flat':>8}  {'hold':>8} {'budget':>8} {'flat':>8}")
    for name, group in groups.items():
        cells = []
        for check in ("setup", "hold"):
            if group[check] is None:
                cells.append(f"{'-':>8} {'-':>8} {'-':>8}")
            else:
                optimism, _, budgeted, flat = group[check]
                cells.append(f"{optimism:>8.1f} {budgeted:>8.1f} {flat:>8.1f}")
        note = f"  {group['unused']} without a flat path" if group["unused"] else ""
        if group["unused"]:
            unused.append(f"{instance}/{name}")
        print(f"{name:<20} {group['bits']:>4}  {cells[0]}  {cells[1]}{note}")
detail.close()

with open(f"{folder}/budget_failures.txt", "w") as listing:
    listing.writelines(f"{failure}\n" for failure in failures)
print()
for failure in failures[:20]:
    print(f"over {LIMIT:.0f} ps: {failure}")
if len(failures) > 20:
    print(f"and {len(failures) - 20} more, all in {folder}/budget_failures.txt")
compared = sum(len(budget[level]) for level in INSTANCES.values())
if failures:
    print(f"budget correlation: FAIL, {len(failures)} of {compared} port checks more optimistic than flat by over {LIMIT:.0f} ps")
    sys.exit(1)
print(f"budget correlation: PASS, {compared} ports within {LIMIT:.0f} ps of flat, "
      f"{len(unused)} ports unused in the top")
