#!/usr/bin/env python3
# usage: patch_picture.py START.def FINAL.def OUT.png WIDTH LEF...
# A picture of a routed layout after an ECO: the cells of the start layout in
# grey, the cells that the final layout adds in red, enlarged so that each one
# can be seen, and fill, decap and tap cells left out. It reads the DEFs and LEFs
# itself and writes the PNG with zlib alone.
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
START_CELL = (150, 150, 150)
ADDED_CELL = (220, 30, 30)
ADDED_HALO = 2
SKIPPED = re.compile(r"FILLER|TAPCELL|DECAP")


def fail(message):
    sys.exit(f"patch picture: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail("no macro sizes in the LEFs")
    return sizes


def read_def(path):
    units = None
    die = None
    cells = {}
    with open(path) as text:
        in_components = False
        pending = ""
        for line in text:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pending)
            pending = ""
            if match:
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if units is None or die is None or not cells:
        fail(f"{path} has no units, die area or placed components")
    return units, die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    start_path, final_path, out_path, width = sys.argv[1:5]
    width = int(width)
    sizes = read_sizes(sys.argv[5:])
    _, _, start = read_def(start_path)
    units, die, final = read_def(final_path)
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = max(1, round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour):
        # layout y grows upwards, picture rows downwards
        px0 = max(0, int((left - x0) * scale))
        px1 = min(width, max(px0 + 1, int((right - x0) * scale + 0.5)))
        py0 = max(0, int((y1 - top) * scale))
        py1 = min(height, max(py0 + 1, int((y1 - bottom) * scale + 0.5)))
        row = bytes(colour) * (px1 - px0)
        for y in range(py0, py1):
            pixels[(y * width + px0) * 3:(y * width + px1) * 3] = row

    def box(master, x, y, orient):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        w, h = (value * units for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return x, y, x + w, y + h

    fill(x0, y0, x1, y1, CORE)
    added = sorted(name for name in final if name not in start and not SKIPPED.search(final[name][0]))
    drawn = 0
    for name, (master, x, y, orient) in final.items():
        if name in start and not SKIPPED.search(master):
            fill(*box(master, x, y, orient), START_CELL)
            drawn += 1
    halo = ADDED_HALO / scale
    for name in added:
        left, bottom, right, top = box(*final[name])
        fill(left - halo, bottom - halo, right + halo, top + halo, ADDED_CELL)
    write_png(out_path, width, height, pixels)
    print(f"patch picture: {len(added)} added cells in red, {drawn} cells of the start in grey, "
          f"{width} x {height} pixels, {out_path}")


if __name__ == "__main__":
    main()
