#!/usr/bin/env python3
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
COLOURS = {
    "HVT": (20, 110, 50),
    "RVT": (176, 192, 214),
    "LVT": (245, 150, 30),
    "SLVT": (215, 25, 30),
}
MACRO_OUTLINE = (70, 70, 70)
MACRO_EDGE = 2
CRITICAL = (70, 0, 110)
CRITICAL_HALO = (255, 255, 255)
HALO = 2
SKIPPED = re.compile(r"FILLER|TAPCELL|DECAP")
# the kit names its HVT cells _ASAP7_75t_SRAM
THRESHOLD = re.compile(r"_ASAP7_75t_(SRAM|SL|R|L)$")
CLASSES = {"SRAM": "HVT", "R": "RVT", "L": "LVT", "SL": "SLVT"}
COMPONENT = re.compile(r"^- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", "A": "010101111101101", "C": "011100100100011",
    "H": "101101111101101", "I": "111010010010111", "L": "100100100100111",
    "M": "101111111101101", "O": "010101101101010", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "V": "101101101101010",
    " ": "000000000000000",
}
TEXT_SCALE = 2
LEGEND_PAD = 6


def fail(message):
    sys.exit(f"vt picture: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            text = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        with text:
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
    declared = None
    ended = False
    cells = {}
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    with text:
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
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            statement = pending.strip()
            pending = ""
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{path}: cannot parse component: {statement[:160]}")
            name, master, x, y, orient = match.groups()
            cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if die is None:
        fail(f"{path} has no DIEAREA")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if not ended:
        fail(f"{path} ends inside COMPONENTS")
    if len(cells) != declared:
        fail(f"{path} declares {declared} components but lists {len(cells)}")
    if not cells:
        fail(f"{path} has no components")
    return units, die, cells


def read_critical(path, cells):
    names = []
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read critical list {path}: {error.strerror}")
    with text:
        for line in text:
            name = line.split("#", 1)[0].strip().replace("\\", "")
            if name:
                names.append(name)
    unknown = [name for name in names if name not in cells]
    if unknown:
        fail(f"{len(unknown)} critical instances not in the DEF, first {unknown[0]}")
    return sorted(set(names))


def classify(master):
    if SKIPPED.search(master):
        return None
    match = THRESHOLD.search(master)
    if match:
        return CLASSES[match.group(1)]
    if "_ASAP7_" in master:
        fail(f"no threshold class for {master}")
    return "MACRO"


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
    if len(sys.argv) < 6:
        fail("usage: vt_picture.py FINAL.def OUT.png WIDTH CRITICAL.txt LEF...")
    def_path, out_path, width, critical_path = sys.argv[1:5]
    try:
        width = int(width)
    except ValueError:
        fail(f"width {width} is not a whole number")
    if width < 16:
        fail(f"width {width} is too small")
    sizes = read_sizes(sys.argv[5:])
    units, die, cells = read_def(def_path)
    critical = read_critical(critical_path, cells)

    # sort the cells by class
    groups = {kind: [] for kind in COLOURS}
    groups["MACRO"] = []
    for name, (master, x, y, orient) in cells.items():
        kind = classify(master)
        if kind is not None:
            groups[kind].append(name)

    def box(name):
        master, x, y, orient = cells[name]
        if master not in sizes:
            fail(f"no LEF size for {master} (instance {name})")
        w, h = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return x, y, x + w, y + h

    # picture geometry
    x0, y0, x1, y1 = die
    if x1 <= x0 or y1 <= y0:
        fail(f"empty DIEAREA {die}")
    scale = width / (x1 - x0)
    layout_height = max(1, round((y1 - y0) * scale))
    labels = [(COLOURS[kind], f"{kind} {len(groups[kind])}") for kind in COLOURS]
    labels.append((MACRO_OUTLINE, f"MACRO {len(groups['MACRO'])}"))
    labels.append((CRITICAL, f"CRIT {len(critical)}"))
    line_height = 5 * TEXT_SCALE + LEGEND_PAD
    places = []
    left, row = LEGEND_PAD, 0
    for colour, label in labels:
        span = 5 * TEXT_SCALE + 3 + len(label) * 4 * TEXT_SCALE + 3 * LEGEND_PAD
        if left + span > width and left > LEGEND_PAD:
            left, row = LEGEND_PAD, row + 1
        places.append((left, row, colour, label))
        left += span
    legend_height = (row + 1) * line_height + LEGEND_PAD
    height = layout_height + legend_height
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(px0, py0, px1, py1, colour):
        px0, px1 = max(0, px0), min(width, px1)
        py0, py1 = max(0, py0), min(height, py1)
        if px1 <= px0 or py1 <= py0:
            return
        span = bytes(colour) * (px1 - px0)
        for y in range(py0, py1):
            pixels[(y * width + px0) * 3:(y * width + px1) * 3] = span

    def pixel_box(left, bottom, right, top, grow=0):
        # layout y grows upwards, picture rows downwards
        px0 = int((left - x0) * scale)
        px1 = max(px0 + 1, int((right - x0) * scale + 0.5))
        py0 = int((y1 - top) * scale)
        py1 = max(py0 + 1, int((y1 - bottom) * scale + 0.5))
        return px0 - grow, py0 - grow, px1 + grow, min(py1 + grow, layout_height)

    # layout
    paint(0, 0, width, layout_height, CORE)
    for kind in COLOURS:
        for name in groups[kind]:
            paint(*pixel_box(*box(name)), COLOURS[kind])
    for name in groups["MACRO"]:
        px0, py0, px1, py1 = pixel_box(*box(name))
        paint(px0, py0, px1, py1, MACRO_OUTLINE)
        paint(px0 + MACRO_EDGE, py0 + MACRO_EDGE, px1 - MACRO_EDGE, py1 - MACRO_EDGE, BACKGROUND)
    for name in critical:
        paint(*pixel_box(*box(name), grow=HALO + 1), CRITICAL_HALO)
    for name in critical:
        paint(*pixel_box(*box(name), grow=1), CRITICAL)

    # legend
    paint(0, layout_height, width, layout_height + 1, MACRO_OUTLINE)
    for left, row, colour, label in places:
        top = layout_height + LEGEND_PAD + row * line_height
        side = 5 * TEXT_SCALE
        paint(left, top, left + side, top + side, colour)
        cursor = left + side + 3 * TEXT_SCALE
        for character in label:
            glyph = GLYPHS[character]
            for index, bit in enumerate(glyph):
                if bit == "1":
                    gx = cursor + (index % 3) * TEXT_SCALE
                    gy = top + (index // 3) * TEXT_SCALE
                    paint(gx, gy, gx + TEXT_SCALE, gy + TEXT_SCALE, (0, 0, 0))
            cursor += 4 * TEXT_SCALE

    write_png(out_path, width, height, pixels)
    print(f"vt picture: RVT {len(groups['RVT'])}, LVT {len(groups['LVT'])}, SLVT {len(groups['SLVT'])}, "
          f"HVT (the kit's _ASAP7_75t_SRAM) {len(groups['HVT'])}, critical {len(critical)}")
    print(f"vt picture: {len(groups['MACRO'])} macros, {width} x {height} pixels, {out_path}")


if __name__ == "__main__":
    main()
