#!/usr/bin/env python3
# usage: master_leakage.py LIB_LIST OUT.txt
import sys

from leakage_table import fail, read_liberty


def main():
    if len(sys.argv) != 3:
        fail("usage: master_leakage.py LIB_LIST OUT.txt")
    cells = read_liberty(sys.argv[1])
    lines = []
    for name in sorted(cells):
        total = cells[name]["total"]
        if total is None:
            fail(f"cell {name} has no leakage in {cells[name]['file']}")
        lines.append(f"{name} {total * 1e6:.4f}")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"master leakage: {len(lines)} cells in pW")


main()
