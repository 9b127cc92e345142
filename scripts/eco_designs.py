#!/usr/bin/env python3
import json
import pathlib
import sys

# Design files of the patched copy, with every path that lies inside the copy
# given from the project's root, so that sign-off reads the patched sources.
source, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
copied = {entry.name for entry in source.iterdir()}


def inside(path):
    if path.split("/", 1)[0] in copied:
        return f"{source}/{path}"
    return path


output.mkdir(parents=True, exist_ok=True)
for design_file in sorted((source / "designs").glob("*.json")):
    design = json.loads(design_file.read_text())
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [inside(path) for path in bench["files"]]
        bench["inc"] = [inside(path) for path in bench["inc"]]
        bench["data"] = [inside(path) for path in bench["data"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = inside(design[key])
    (output / design_file.name).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco designs: {output / design_file.name}")
