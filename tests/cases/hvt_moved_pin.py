#!/usr/bin/env python3
# usage: python3 tests/cases/hvt_moved_pin.py HVT.lef OUT_DIR
import os
import re
import sys

MASTER = "NAND2xp33_ASAP7_75t_SRAM"
MOVED_PIN = "B"
ANTENNA_PIN = "A"
SHIFT = 0.018

source, out_dir = sys.argv[1:3]
os.makedirs(out_dir, exist_ok=True)
with open(source) as handle:
    lines = handle.read().splitlines(keepends=True)


def pin_lines(pin):
    start = lines.index(f"MACRO {MASTER}\n")
    inside = False
    for number in range(start, len(lines)):
        words = lines[number].split()
        if words == ["PIN", pin]:
            inside = True
        elif words == ["END", pin] and inside:
            return
        elif words == ["END", MASTER]:
            sys.exit(f"{source}: {MASTER} has no pin {pin}")
        if inside:
            yield number


# the first rectangle of one pin moved right
moved = list(lines)
number = next(number for number in pin_lines(MOVED_PIN) if lines[number].split()[:1] == ["RECT"])
x1, y1, x2, y2 = (float(value) for value in lines[number].split()[1:5])
indent = re.match(r"\s*", lines[number]).group(0)
moved[number] = f"{indent}RECT {x1 + SHIFT:.3f} {y1:.3f} {x2 + SHIFT:.3f} {y2:.3f} ;\n"
with open(f"{out_dir}/moved_pin.lef", "w") as handle:
    handle.writelines(moved)
print(f"moved_pin.lef: {MASTER} pin {MOVED_PIN} {lines[number].strip()} became {moved[number].strip()}")

# a pin statement the check does not read
unknown = list(lines)
number = next(number for number in pin_lines(ANTENNA_PIN) if lines[number].split()[:1] == ["DIRECTION"])
unknown.insert(number + 1, "    ANTENNAGATEAREA 0.0048 LAYER M1 ;\n")
with open(f"{out_dir}/unknown_statement.lef", "w") as handle:
    handle.writelines(unknown)
print(f"unknown_statement.lef: ANTENNAGATEAREA added to {MASTER} pin {ANTENNA_PIN}")
