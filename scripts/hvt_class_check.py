#!/usr/bin/env python3
# usage: python3 scripts/hvt_class_check.py TECH.lef LAYERS.lyp HVT.lef RVT.lef HVT.gds RVT.gds SS_LIBS.txt TT_LIBS.txt FF_LIBS.txt REPORT.txt
import collections
import gzip
import re
import sys
import xml.etree.ElementTree as xml
import zlib
from decimal import Decimal

import klayout.db as db

HVT = "_ASAP7_75t_SRAM"
RVT = "_ASAP7_75t_R"
NOT_SWAPPED = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
CORNERS = ("SS", "TT", "FF")
HEADER = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
PIN_FIELDS = ("DIRECTION", "USE", "SHAPE")
GDS_IMPLANT_NAME = re.compile(r"vt\b|implant|threshold", re.IGNORECASE)
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

LIBERTY_LIBRARY = re.compile(r'(?m)^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIBERTY_CELL = re.compile(r'(?m)^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIBERTY_STATE = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\s*:")
LIBERTY_CONDITION = re.compile(r"\bnom_(voltage|temperature)\s*:\s*([-+\d.eE]+)")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="latin-1") as handle:
            return handle.read()
    except (OSError, EOFError, zlib.error) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def number(word):
    return Decimal(word) if NUMBER.fullmatch(word) else word


def shown(value):
    if isinstance(value, Decimal):
        text = format(value.normalize(), "f")
        return "0" if text == "-0" else text
    return str(value)


# lef reading

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for line_number, line in enumerate(read_text(path).splitlines(), 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.items.append((line_number, word))
        self.position = 0

    def at_end(self):
        return self.position >= len(self.items)

    def next(self):
        if self.at_end():
            raise Unreadable(f"{self.path} ends inside a statement or block")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self):
        words = []
        while True:
            _, word = self.next()
            if word == ";":
                return words
            words.append(word)

    def refuse(self, line_number, text):
        raise Unreadable(f"{self.path}:{line_number}: {text}")


def implant_layers(tech_path):
    layers, current = {}, None
    for line in read_text(tech_path).splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if len(words) == 2 and words[0] == "LAYER":
            current = words[1]
        elif current and words[:1] == ["TYPE"]:
            layers[current] = words[1] if len(words) > 1 else ""
        elif current and words == ["END", current]:
            current = None
    implant = {name for name, kind in layers.items() if kind == "IMPLANT"}
    if not implant:
        raise Unreadable(f"{tech_path} declares no layer of TYPE IMPLANT")
    return implant


def read_shapes(tokens, owner):
    shapes, layer = [], None
    while True:
        line_number, word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            if len(words) != 1:
                tokens.refuse(line_number, f"{owner}: LAYER {' '.join(words)} has options the check does not know")
            layer = words[0]
            continue
        if word not in ("RECT", "POLYGON"):
            tokens.refuse(line_number, f"{owner}: unknown statement {word}")
        if layer is None:
            tokens.refuse(line_number, f"{owner}: {word} before any LAYER")
        if not all(NUMBER.fullmatch(value) for value in words):
            tokens.refuse(line_number, f"{owner}: {word} {' '.join(words)} is not a list of coordinates")
        coordinates = tuple(Decimal(value) for value in words)
        if (word == "RECT" and len(coordinates) != 4) or (word == "POLYGON" and (len(coordinates) < 6 or len(coordinates) % 2)):
            tokens.refuse(line_number, f"{owner}: {word} with {len(coordinates)} coordinates")
        shapes.append((layer, word, coordinates))


def read_pin(tokens, owner):
    pin = {"ports": []}
    while True:
        line_number, word = tokens.next()
        if word == "END":
            return pin
        if word in PIN_FIELDS:
            if word in pin:
                tokens.refuse(line_number, f"{owner}: {word} given twice")
            pin[word] = tuple(tokens.statement())
        elif word == "PORT":
            pin["ports"].append(read_shapes(tokens, f"{owner} PORT"))
        else:
            tokens.refuse(line_number, f"{owner}: unknown statement {word}")


def read_macro(tokens, name):
    macro = {"header": {}, "pins": {}, "obs": []}
    while True:
        line_number, word = tokens.next()
        if word == "END":
            _, closing = tokens.next()
            if closing != name:
                tokens.refuse(line_number, f"MACRO {name} closed by END {closing}")
            return macro
        if word in HEADER:
            if word in macro["header"]:
                tokens.refuse(line_number, f"MACRO {name}: {word} given twice")
            macro["header"][word] = tuple(number(value) for value in tokens.statement())
        elif word == "PIN":
            _, pin = tokens.next()
            if pin in macro["pins"]:
                tokens.refuse(line_number, f"MACRO {name}: PIN {pin} given twice")
            macro["pins"][pin] = read_pin(tokens, f"MACRO {name} PIN {pin}")
            _, closing = tokens.next()
            if closing != pin:
                tokens.refuse(line_number, f"MACRO {name}: PIN {pin} closed by END {closing}")
        elif word == "OBS":
            macro["obs"] += read_shapes(tokens, f"MACRO {name} OBS")
        else:
            tokens.refuse(line_number, f"MACRO {name}: unknown statement {word}")


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while not tokens.at_end():
        line_number, word = tokens.next()
        if word == "MACRO":
            _, name = tokens.next()
            if name in macros:
                tokens.refuse(line_number, f"MACRO {name} given twice")
            macros[name] = read_macro(tokens, name)
        elif word in ("SITE", "UNITS", "PROPERTYDEFINITIONS"):
            # blocks outside the masters, skipped up to their END
            closing = tokens.next()[1] if word == "SITE" else word
            while tokens.next()[1] != "END" or tokens.next()[1] != closing:
                pass
        elif word == "END":
            if tokens.next()[1] != "LIBRARY":
                tokens.refuse(line_number, "END outside any block")
            if not tokens.at_end():
                tokens.refuse(tokens.items[tokens.position][0], "text after END LIBRARY")
            break
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            tokens.statement()
        else:
            tokens.refuse(line_number, f"unknown statement {word} outside any MACRO")
    else:
        raise Unreadable(f"{path} ends without END LIBRARY")
    if not macros:
        raise Unreadable(f"{path} holds no MACRO")
    return macros


# lef comparison

def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} {' '.join(shown(value) for value in coordinates)}"


def shape_difference(hvt_shapes, rvt_shapes):
    hvt_count, rvt_count = collections.Counter(hvt_shapes), collections.Counter(rvt_shapes)
    only_hvt = sorted((hvt_count - rvt_count).elements())
    only_rvt = sorted((rvt_count - hvt_count).elements())
    parts = []
    if only_hvt:
        parts.append("only in HVT " + ", ".join(shape_text(shape) for shape in only_hvt[:3]))
    if only_rvt:
        parts.append("only in RVT " + ", ".join(shape_text(shape) for shape in only_rvt[:3]))
    return "; ".join(parts)


def compare_macros(hvt_name, hvt, rvt_name, rvt, implant):
    differences = []
    for field in HEADER:
        hvt_value, rvt_value = hvt["header"].get(field), rvt["header"].get(field)
        if field == "FOREIGN":
            for name, value in ((hvt_name, hvt_value), (rvt_name, rvt_value)):
                if value and value[0] != name:
                    differences.append(f"{name} names FOREIGN cell {value[0]}")
            hvt_value, rvt_value = hvt_value and hvt_value[1:], rvt_value and rvt_value[1:]
        if hvt_value != rvt_value:
            differences.append(f"{field} " + (" ".join(map(shown, hvt_value)) if hvt_value is not None else "missing")
                               + " against RVT " + (" ".join(map(shown, rvt_value)) if rvt_value is not None else "missing"))

    for pin in sorted(set(hvt["pins"]) | set(rvt["pins"])):
        if pin not in hvt["pins"] or pin not in rvt["pins"]:
            differences.append(f"pin {pin} only in {'HVT' if pin in hvt['pins'] else 'RVT'}")
            continue
        hvt_pin, rvt_pin = hvt["pins"][pin], rvt["pins"][pin]
        for field in PIN_FIELDS:
            if hvt_pin.get(field) != rvt_pin.get(field):
                differences.append(f"pin {pin} {field} {' '.join(hvt_pin.get(field, ('missing',)))}"
                                   f" against RVT {' '.join(rvt_pin.get(field, ('missing',)))}")
        hvt_ports = sorted(sorted(shape for shape in port if shape[0] not in implant) for port in hvt_pin["ports"])
        rvt_ports = sorted(sorted(shape for shape in port if shape[0] not in implant) for port in rvt_pin["ports"])
        if hvt_ports != rvt_ports:
            detail = shape_difference(sum(hvt_ports, []), sum(rvt_ports, []))
            differences.append(f"pin {pin} PORT shapes differ: " + (detail or "the same shapes in other PORT groups"))

    hvt_obs = [shape for shape in hvt["obs"] if shape[0] not in implant]
    rvt_obs = [shape for shape in rvt["obs"] if shape[0] not in implant]
    if sorted(hvt_obs) != sorted(rvt_obs):
        differences.append("OBS shapes differ: " + shape_difference(hvt_obs, rvt_obs))
    return differences


def lef_implant_use(macro, implant):
    used = {shape[0] for shape in macro["obs"] if shape[0] in implant}
    for pin in macro["pins"].values():
        used |= {shape[0] for port in pin["ports"] for shape in port if shape[0] in implant}
    return used


# liberty reading

def read_corner(list_path, corner):
    paths = [line.strip() for line in read_text(list_path).splitlines()]
    paths = [path for path in paths if path and not path.startswith("#")]
    if not paths:
        raise Unreadable(f"{list_path} lists no Liberty file")
    cells, conditions = {}, set()
    for path in paths:
        text = read_text(path)
        library = LIBERTY_LIBRARY.search(text)
        if not library:
            raise Unreadable(f"{path} has no library group")
        if not re.search(rf"(^|_){corner}(_|$)", library.group(1)):
            raise Unreadable(f"{path} in the {corner} list holds library {library.group(1)}, not an {corner} one")
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            raise Unreadable(f"{path} has no cell")
        conditions.add(tuple(sorted(LIBERTY_CONDITION.findall(text[:starts[0].start()]))))
        for start, following in zip(starts, starts[1:] + [None]):
            name = start.group(1)
            if name in cells:
                raise Unreadable(f"cell {name} is in both {cells[name][0]} and {path}")
            body = text[start.end():following.start() if following else len(text)]
            cells[name] = (path, bool(LIBERTY_STATE.search(body)))
    if len(conditions) != 1:
        raise Unreadable(f"the files of {list_path} state different nominal conditions: {sorted(conditions)}")
    return cells, len(paths), conditions.pop()


# gds reading

def kit_gds_layers(path):
    try:
        tree = xml.parse(path)
    except (OSError, xml.ParseError) as error:
        raise Unreadable(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            names[(int(source[1]), int(source[2]))] = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
    implant = {key for key, name in names.items() if GDS_IMPLANT_NAME.search(name)}
    if not implant:
        raise Unreadable(f"{path} names no threshold implant layer")
    return names, implant


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not layout.cells():
        raise Unreadable(f"{path} holds no cell")
    return layout


def gds_shapes(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        signatures = []
        walk = cell.begin_shapes_rec(index)
        while not walk.at_end():
            shape, trans = walk.shape(), walk.trans()
            if shape.is_text():
                signatures.append(f"text {shape.text.transformed(trans)}")
            elif shape.polygon is not None:
                signatures.append(str(shape.polygon.transformed(trans)))
            else:
                raise Unreadable(f"{cell.name} holds a shape of an unknown kind on {info.layer}/{info.datatype}: {shape}")
            walk.next()
        if signatures:
            layers[(info.layer, info.datatype)] = sorted(signatures)
    return layers


def layer_text(key, names):
    return f"{key[0]}/{key[1]}" + (f" {names[key]}" if key in names else "")


def main():
    if len(sys.argv) != 11:
        print("usage: hvt_class_check.py TECH.lef LAYERS.lyp HVT.lef RVT.lef HVT.gds RVT.gds "
              "SS_LIBS.txt TT_LIBS.txt FF_LIBS.txt REPORT.txt", file=sys.stderr)
        sys.exit(1)
    tech_path, lyp_path, hvt_lef_path, rvt_lef_path, hvt_gds_path, rvt_gds_path = sys.argv[1:7]
    corner_lists = dict(zip(CORNERS, sys.argv[7:10]))
    report_path = sys.argv[10]
    lines = [f"hvt class check: {hvt_lef_path} against {rvt_lef_path}, {hvt_gds_path} against {rvt_gds_path}"]
    details = []
    problems = []

    def finish():
        verdict = "PASS" if not problems else f"FAIL, {len(problems)} problems"
        output = lines + [f"hvt class check: {verdict}"] + [f"  {problem}" for problem in problems]
        with open(report_path, "w") as report:
            report.write("\n".join(output + details) + "\n")
        print("\n".join(output[:len(lines) + 1 + 20]))
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more in {report_path}")
        sys.exit(1 if problems else 0)

    try:
        lef_implant = implant_layers(tech_path)
        gds_names, gds_implant = kit_gds_layers(lyp_path)
        hvt_lef, rvt_lef = read_lef(hvt_lef_path), read_lef(rvt_lef_path)
        corners = {corner: read_corner(path, corner) for corner, path in corner_lists.items()}
        hvt_gds, rvt_gds = read_gds(hvt_gds_path), read_gds(rvt_gds_path)
    except Unreadable as error:
        problems.append(str(error))
        finish()
    if hvt_gds.dbu != rvt_gds.dbu:
        problems.append(f"GDS database units differ, {hvt_gds.dbu} against {rvt_gds.dbu}")
        finish()
    lines.append("implant layers: LEF " + ", ".join(sorted(lef_implant)) + f" (TYPE IMPLANT in {tech_path}); GDS "
                 + ", ".join(layer_text(key, gds_names) for key in sorted(gds_implant)) + f" (named in {lyp_path})")

    # masters
    for path, macros, suffix in ((hvt_lef_path, hvt_lef, HVT), (rvt_lef_path, rvt_lef, RVT)):
        strays = sorted(name for name in macros if not name.endswith(suffix))
        if strays:
            problems.append(f"{path} holds masters without the suffix {suffix}: {', '.join(strays[:5])}")
    bases = sorted({name[:-len(HVT)] for name in hvt_lef if name.endswith(HVT)}
                   | {name[:-len(RVT)] for name in rvt_lef if name.endswith(RVT)})
    targets = [base for base in bases if not base.startswith(NOT_SWAPPED)]
    others = [base for base in bases if base.startswith(NOT_SWAPPED)]
    groups = collections.Counter(next(prefix for prefix in NOT_SWAPPED if base.startswith(prefix)) for base in others)
    lines.append(f"masters: {len(hvt_lef)} in the HVT LEF, {len(rvt_lef)} in the RVT LEF; {len(others)} not swap targets ("
                 + ", ".join(f"{prefix} {groups[prefix]}" for prefix in NOT_SWAPPED if groups[prefix])
                 + f"); {len(targets)} checked")
    if not targets:
        problems.append("no master to check")
        finish()

    # lef
    lef_equal = 0
    implant_use = {"HVT": collections.Counter(), "RVT": collections.Counter()}
    master_notes = collections.defaultdict(list)
    for base in targets:
        hvt_name, rvt_name = base + HVT, base + RVT
        missing = [name for name, macros in ((hvt_name, hvt_lef), (rvt_name, rvt_lef)) if name not in macros]
        if missing:
            problems.append(f"{hvt_name}: LEF twin missing, no MACRO {' or '.join(missing)}")
            master_notes[base].append("LEF twin missing")
            continue
        differences = compare_macros(hvt_name, hvt_lef[hvt_name], rvt_name, rvt_lef[rvt_name], lef_implant)
        for difference in differences:
            problems.append(f"{hvt_name}: LEF {difference}")
        lef_equal += not differences
        master_notes[base].append("LEF equal" if not differences else f"LEF {len(differences)} differences")
        implant_use["HVT"].update(lef_implant_use(hvt_lef[hvt_name], lef_implant))
        implant_use["RVT"].update(lef_implant_use(rvt_lef[rvt_name], lef_implant))
    lines.append(f"LEF: {lef_equal} of {len(targets)} masters equal to their RVT twins outside the implant layers; implant shapes in "
                 + "; ".join(f"{side} " + (", ".join(f"{layer} ({count} masters)" for layer, count in sorted(use.items())) or "none")
                             for side, use in implant_use.items()))

    # liberty
    in_all = 0
    for base in targets:
        name = base + HVT
        absent = [corner for corner in CORNERS if name not in corners[corner][0]]
        for corner in absent:
            problems.append(f"{name}: no Liberty cell at {corner} in {corner_lists[corner]}")
        in_all += not absent
        master_notes[base].append("Liberty " + " ".join(corner for corner in CORNERS if corner not in absent))
        kinds = {corners[corner][0][name][1] for corner in CORNERS if corner not in absent}
        if len(kinds) > 1:
            problems.append(f"{name}: sequential at some corners and combinational at others")
    for corner in CORNERS:
        cells, files, condition = corners[corner]
        found = [base for base in targets if base + HVT in cells]
        sequential = sum(cells[base + HVT][1] for base in found)
        lines.append(f"Liberty {corner}: {len(found)} of {len(targets)} masters ({len(found) - sequential} combinational, "
                     f"{sequential} sequential); {len(cells)} cells in {files} files, "
                     + ", ".join(f"nom_{key} {value}" for key, value in condition))
    lines.append(f"Liberty: {in_all} of {len(targets)} masters at all of {', '.join(CORNERS)}")
    extra_cells = sorted(set(corners["TT"][0]) - {base + HVT for base in targets})
    if extra_cells:
        lines.append(f"Liberty TT cells that are not swap targets: {', '.join(extra_cells)}")

    # gds
    with_shapes = gds_equal = 0
    beyond_rvt, beyond_hvt, repeated_labels = collections.Counter(), collections.Counter(), collections.Counter()
    for base in targets:
        hvt_name, rvt_name = base + HVT, base + RVT
        if not hvt_gds.has_cell(hvt_name):
            problems.append(f"{hvt_name}: no cell in {hvt_gds_path}")
            master_notes[base].append("GDS missing")
            continue
        try:
            hvt_layers = gds_shapes(hvt_gds, hvt_gds.cell(hvt_name))
        except Unreadable as error:
            problems.append(str(error))
            continue
        count = sum(len(shapes) for shapes in hvt_layers.values())
        if not count:
            problems.append(f"{hvt_name}: GDS cell has no shapes")
            master_notes[base].append("GDS empty")
            continue
        with_shapes += 1
        if not rvt_gds.has_cell(rvt_name):
            problems.append(f"{hvt_name}: GDS twin missing, no cell {rvt_name} in {rvt_gds_path}")
            master_notes[base].append(f"GDS {count} shapes, twin missing")
            continue
        try:
            rvt_layers = gds_shapes(rvt_gds, rvt_gds.cell(rvt_name))
        except Unreadable as error:
            problems.append(str(error))
            continue
        added = sorted(set(hvt_layers) - set(rvt_layers))
        beyond_rvt.update(added)
        beyond_hvt.update(set(rvt_layers) - set(hvt_layers))
        differing, labels = [], []
        for key in sorted(set(hvt_layers) | set(rvt_layers)):
            if key in gds_implant or hvt_layers.get(key, []) == rvt_layers.get(key, []):
                continue
            hvt_count = collections.Counter(hvt_layers.get(key, []))
            rvt_count = collections.Counter(rvt_layers.get(key, []))
            only_hvt, only_rvt = hvt_count - rvt_count, rvt_count - hvt_count
            # the kit's HVT library draws some pin labels twice where the RVT library draws them
            # once, with the same text and place. such layers are listed, not failed; a repeated
            # polygon still fails.
            if set(hvt_count) == set(rvt_count) and all(text.startswith("text ") for text in only_hvt + only_rvt):
                repeated_labels[key] += 1
                labels.append(f"{key[0]}/{key[1]}")
                continue
            differing.append(key)
            problems.append(f"{hvt_name}: GDS layer {layer_text(key, gds_names)} differs from {rvt_name}, "
                            f"{sum(only_hvt.values())} shapes only in HVT and {sum(only_rvt.values())} only in RVT, e.g. "
                            + ", ".join(sorted(only_hvt)[:2] + sorted(only_rvt)[:2]))
        if not any(key in gds_implant for key in added):
            problems.append(f"{hvt_name}: GDS cell has no implant layer beyond {rvt_name}'s, so it is drawn as an RVT cell")
        gds_equal += not differing
        master_notes[base].append(f"GDS {count} shapes, beyond RVT " + (" ".join(f"{key[0]}/{key[1]}" for key in added) or "none")
                                  + (f", labels repeated on {' '.join(labels)}" if labels else ""))
    lines.append(f"GDS: {with_shapes} of {len(targets)} HVT cells with shapes, {gds_equal} equal to their RVT twins "
                 "outside the implant layers; layers beyond the RVT twin "
                 + (", ".join(f"{layer_text(key, gds_names)} ({count} masters)" for key, count in sorted(beyond_rvt.items())) or "none")
                 + "; layers only in the RVT twin "
                 + (", ".join(f"{layer_text(key, gds_names)} ({count} masters)" for key, count in sorted(beyond_hvt.items())) or "none"))
    if repeated_labels:
        lines.append("GDS pin labels repeated in one file more often than in the other, same text and place, accepted: "
                     + ", ".join(f"{layer_text(key, gds_names)} ({count} masters)" for key, count in sorted(repeated_labels.items())))

    # the masters left out, for the record only
    for base in others:
        hvt_name, rvt_name = base + HVT, base + RVT
        if hvt_name not in hvt_lef or rvt_name not in rvt_lef:
            details.append(f"not swapped {base}: LEF twin missing")
            continue
        differences = compare_macros(hvt_name, hvt_lef[hvt_name], rvt_name, rvt_lef[rvt_name], lef_implant)
        details.append(f"not swapped {base}: LEF " + ("equal" if not differences else "; ".join(differences)))
    class_notes = [line for line in details if " CLASS " in line]
    if class_notes:
        lines.append(f"not swap targets whose LEF CLASS differs from the RVT twin's: {len(class_notes)}")

    details.extend(f"master {base + HVT}: " + ", ".join(master_notes[base]) for base in targets)
    finish()


if __name__ == "__main__":
    main()
