#!/usr/bin/env python3
# usage: eco_cones.py TOP ROUTED.v ROUTED.def RESYNTHESIZED.v PATCH.tcl REPORT.txt LIBERTY...
import gzip
import random
import re
import sys

import netlist

VECTORS = 1 << 17
MASK = (1 << VECTORS) - 1
PREFIX = "eco_clamp"
HELD = {"scan_en": 0}


# cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            depth = 0
            for line in text:
                head = re.match(r"\s*(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)", line)
                if head and head.group(1) == "cell":
                    cell = {"outputs": {}, "inputs": [], "state": None, "next": None, "sequential": False}
                    cells[head.group(2)] = cell
                    cell_depth = depth
                elif head and head.group(1) == "pin" and cell is not None:
                    pin = head.group(2)
                elif cell is not None and re.match(r"\s*(statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                elif head and head.group(1) in ("ff", "latch") and cell is not None:
                    cell["sequential"] = True
                    if head.group(1) == "ff":
                        cell["state"] = [name.strip() for name in head.group(2).split(",")]
                direction = re.search(r"direction\s*:\s*(\w+)", line)
                if direction and pin is not None:
                    if direction.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif direction.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if function and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = function.group(1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", line)
                if next_state and cell is not None:
                    cell["next"] = next_state.group(1)
                depth += line.count("{") - line.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = pin = None
                elif pin is not None and depth <= cell_depth + 1:
                    pin = None
    return cells


# Boolean expressions of Liberty, compiled to bitwise Python
def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(parse_not())
        return "(" + " & ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        token = take()
        if token == "(":
            result = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{expression}'")
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    body = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{expression}'")
    return eval(f"lambda v: {body}", {"MASK": MASK})


# register name and bit of a state element, without synthesis's suffix
def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


def bus_of(key):
    match = re.fullmatch(r"(.*)\[(\d+)\]", key)
    return (match.group(1), int(match.group(2))) if match else (key, 0)


# Source values by name, shared by both netlists. Each bus draws its words
# from three kinds of value, so that rare boundaries (a sum of exactly -128,
# a shift that meets it) are met: uniform words, small signed words, and
# +-2^j and +-2^j - 1.
def source_values(keys, seed):
    generator = random.Random(seed)
    buses = {}
    for key in sorted(keys):
        bus, index = bus_of(key)
        buses.setdefault(bus, {})[index] = key

    def rand():
        return generator.getrandbits(VECTORS)

    values = {}
    for bus, members in sorted(buses.items()):
        width = max(members) + 1
        uniform = rand()
        small = rand() & (MASK ^ uniform)
        boundary = MASK ^ uniform ^ small
        # a random size or bit position for each vector, one hot over the width
        select = [rand() for _ in range(5)]
        position = []
        for value in range(width):
            mask = MASK if value < 32 else 0
            for bit in range(5):
                mask &= select[bit] if (value >> bit) & 1 else (MASK ^ select[bit])
            position.append(mask)
        beyond = MASK
        for value in range(width):
            beyond ^= position[value]
        # positions past the width count as the widest word
        position[width - 1] |= beyond
        sign = rand()
        kind_a, kind_b = rand(), rand()
        above = [0] * width
        running = 0
        for value in range(width - 1, -1, -1):
            above[value] = running
            running |= position[value]
        for index in range(width):
            lower = MASK ^ above[index] ^ position[index]
            small_bit = (rand() & above[index]) | (sign & (MASK ^ above[index]))
            one = position[index]
            below = above[index]
            at_or_above = lower | position[index]
            exact_power = kind_a & kind_b & one
            power_less_one = kind_a & (MASK ^ kind_b) & below
            negative_power = (MASK ^ kind_a) & kind_b & at_or_above
            negative_less_one = (MASK ^ kind_a) & (MASK ^ kind_b) & (MASK ^ one)
            boundary_bit = exact_power | power_less_one | negative_power | negative_less_one
            word_bit = (rand() & uniform) | (small_bit & small) | (boundary_bit & boundary)
            if index in members:
                values[members[index]] = word_bit
    return values


class Design:
    def __init__(self, path, top, cells):
        self.module = netlist.read([path])[top]
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for cell, name, connections in self.module.instances:
            name = plain(name)
            connections = {pin: [plain(self.module.net(net)) for net in nets] for pin, nets in connections.items()}
            if cell not in cells:
                raise ValueError(f"{path}: no Liberty function for {cell} ({name})")
            self.instances[name] = (cell, connections)
            for pin, nets in connections.items():
                for net in nets:
                    if pin in cells[cell]["outputs"]:
                        if net in self.driver:
                            raise ValueError(f"{path}: {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_key(name): name for name, (cell, _) in self.instances.items()
                          if cells[cell]["state"]}

    def sources(self):
        keys = set(self.registers)
        keys |= {name for name, (cell, _) in self.instances.items()
                 if cells_sequential(self.cells[cell]) and not self.cells[cell]["state"]}
        keys |= {port for port, direction in self.module.ports.items() if direction == "input"}
        return keys

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None

    def simulate(self, sources):
        values = {}
        for port, direction in self.module.ports.items():
            if direction == "input":
                values[port] = MASK if HELD.get(port) else 0 if port in HELD else sources[port]
        order = []
        state = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values or state.get(current) == 2:
                    stack.pop()
                    continue
                name, pin = self.driver.get(current, (None, None))
                if name is None:
                    raise ValueError(f"{current} has no driver")
                cell = self.cells[self.instances[name][0]]
                if cells_sequential(cell):
                    values[current] = self.sequential_output(name, pin, sources)
                    stack.pop()
                    continue
                if state.get(current) == 1:
                    inputs = {p: values[self.pin_net(name, p)] for p in cell["inputs"]
                              if self.pin_net(name, p) is not None}
                    values[current] = cell["compiled"][pin](inputs)
                    state[current] = 2
                    stack.pop()
                    continue
                state[current] = 1
                for input_pin in cell["inputs"]:
                    source = self.pin_net(name, input_pin)
                    if source is None:
                        continue
                    if state.get(source) == 1:
                        raise ValueError(f"combinational loop through {source}")
                    if source not in values:
                        stack.append(source)
        self.values = values
        return values

    def sequential_output(self, name, pin, sources):
        cell = self.cells[self.instances[name][0]]
        if not cell["state"]:
            return sources[name]
        first, second = cell["state"]
        stored = sources[register_key(name)]
        inverted = cell["next"].strip().startswith("!") or cell["next"].strip().startswith("(!")
        first_value = (MASK ^ stored) if inverted else stored
        return cell["compiled"][pin]({first: first_value, second: MASK ^ first_value})

    # next value of the register's stored data, with scan held off
    def next_state(self, key):
        name = self.registers[key]
        cell = self.cells[self.instances[name][0]]
        inputs = {p: self.values[self.pin_net(name, p)] for p in cell["inputs"]
                  if self.pin_net(name, p) is not None}
        value = cell["compiled_next"](inputs)
        inverted = cell["next"].strip().startswith("!") or cell["next"].strip().startswith("(!")
        return (MASK ^ value) if inverted else value


def cells_sequential(cell):
    return cell["sequential"]


# cell origins of the routed layout, in database units
def read_places(path):
    places = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        sys.exit(f"eco cones: no placed cells in {path}")
    return places


# a name as the database holds it, without Verilog's escape
def plain(name):
    return name[1:] if name.startswith("\\") else name


def canonical(value):
    return (MASK ^ value, True) if value & 1 else (value, False)


def main():
    top, routed_path, routed_def, resynthesized_path, patch_path, report_path = sys.argv[1:7]
    cells = read_liberty(sys.argv[7:])
    places = read_places(routed_def)
    for cell in cells.values():
        cell["compiled"] = {pin: compile_function(function) for pin, function in cell["outputs"].items()
                            if function}
        if cell["next"]:
            cell["compiled_next"] = compile_function(cell["next"])

    routed = Design(routed_path, top, cells)
    resynthesized = Design(resynthesized_path, top, cells)
    report = []

    if set(routed.registers) != set(resynthesized.registers):
        only_routed = sorted(set(routed.registers) - set(resynthesized.registers))
        only_new = sorted(set(resynthesized.registers) - set(routed.registers))
        sys.exit(f"eco cones: registers differ, {len(only_routed)} only in the routed netlist "
                 f"({only_routed[:3]}), {len(only_new)} only in the resynthesized one ({only_new[:3]})")

    sources = source_values(routed.sources() | resynthesized.sources(), seed=1)
    routed.simulate(sources)
    resynthesized.simulate(sources)

    # Both netlists run from the same register states and inputs, since
    # registers keep their names through layout while gates and nets do not.
    # A register whose next state differs in any vector has changed.
    changed = sorted(key for key in routed.registers
                     if routed.next_state(key) != resynthesized.next_state(key))
    if not changed:
        sys.exit("eco cones: no register changed its next state")
    report.append(f"changed registers: {len(changed)} of {len(routed.registers)}")
    report += [f"  {key}" for key in changed]

    # nets of the routed netlist by function, constant functions never taken
    # as a match. A changed register's old data net counts like any other: the
    # new cone may read it, and its gates then stay.
    changed_nets = {routed.pin_net(routed.registers[key], "D") for key in changed}
    by_function = {}
    for net, value in routed.values.items():
        if value in (0, MASK):
            continue
        key, inverted = canonical(value)
        by_function.setdefault(key, []).append((net, inverted))

    # Each changed register's cone is copied back to the nets that the routed
    # netlist already has, in either polarity. Simulation finds them, and
    # sign-off's equivalence check proves the result.
    copied = {}
    created = []
    cut = {}
    nets = {}
    inverters = {}

    # Of equal nets, the one whose driver stands nearest to the register, with
    # 2 um counted for each load it has already.
    def distance(candidate):
        driver = routed.driver.get(candidate[0], (None, None))[0]
        x, y = places.get(driver, anchor[0])
        return abs(x - anchor[0][0]) + abs(y - anchor[0][1]) + 2000 * len(routed.loads.get(candidate[0], []))

    def routed_net(net):
        value = resynthesized.values[net]
        if value in (0, MASK):
            return None
        key, inverted = canonical(value)
        candidates = sorted(by_function.get(key, []), key=lambda item: (distance(item), item[0]))
        same = [candidate for candidate, polarity in candidates if polarity == inverted]
        if same:
            return (same[0], False)
        if candidates:
            return (candidates[0][0], True)
        return None

    def place(net):
        if net in nets:
            return nets[net]
        match = routed_net(net)
        if match and match[1] is False:
            cut[net] = match[0]
            nets[net] = match[0]
            return nets[net]
        name, pin = resynthesized.driver.get(net, (None, None))
        cell = cells[resynthesized.instances[name][0]] if name else None
        if match is None and (name is None or cells_sequential(cell)):
            sys.exit(f"eco cones: {net} of the resynthesized netlist has no counterpart")
        if match:
            # the routed netlist has it inverted only
            inverter = f"{PREFIX}_inv{len(inverters)}"
            output = f"{PREFIX}_n{len(created)}"
            created.append(output)
            inverters[inverter] = (match[0], output)
            cut[net] = match[0] + " (inverted)"
            nets[net] = output
            return output
        output = f"{PREFIX}_n{len(created)}"
        created.append(output)
        nets[net] = output
        connections = {}
        for input_pin in cell["inputs"]:
            source = resynthesized.pin_net(name, input_pin)
            if source is not None:
                connections[input_pin] = place(source)
        connections[pin] = output
        copied[name] = (resynthesized.instances[name][0], f"{PREFIX}_g{len(copied)}", connections)
        return output

    rewired = {}
    anchor = [None]
    for key in changed:
        anchor[0] = places[routed.registers[key]]
        data = resynthesized.pin_net(resynthesized.registers[key], "D")
        rewired[routed.registers[key]] = place(data)

    # gates of the routed netlist left without loads
    removed_loads = {(routed.registers[key], "D") for key in changed}
    kept_nets = set(nets.values()) | {source for source, _ in inverters.values()}
    dead = set()

    def live(net):
        if net in kept_nets or net in routed.module.ports:
            return True
        return any(load not in removed_loads and load[0] not in dead for load in routed.loads.get(net, []))

    pending = sorted(changed_nets)
    while pending:
        name, _ = routed.driver.get(pending.pop(), (None, None))
        if name is None or name in dead:
            continue
        cell_name, connections = routed.instances[name]
        cell = cells[cell_name]
        if cells_sequential(cell):
            continue
        outputs = [routed.pin_net(name, pin) for pin in cell["outputs"] if routed.pin_net(name, pin)]
        if any(live(output) for output in outputs):
            continue
        dead.add(name)
        pending += [routed.pin_net(name, pin) for pin in cell["inputs"] if routed.pin_net(name, pin)]

    # the patch, as the stage's own commands
    lines = [f"# generated by scripts/eco_cones.py from {resynthesized_path} and {routed_path}"]
    lines.append("")
    lines.append("# nets of the copied cones")
    for net in created:
        lines.append(f"eco_net {net}")
    lines.append("")
    lines.append("# copied gates")
    for original, (cell, name, connections) in sorted(copied.items(), key=lambda item: int(item[1][1].rsplit("g", 1)[1])):
        pins = " ".join(f"{pin} {{{plain(net)}}}" for pin, net in sorted(connections.items()))
        lines.append(f"eco_gate {cell} {name} {pins}")
    for name, (source, output) in sorted(inverters.items()):
        lines.append(f"eco_gate INVx1_ASAP7_75t_R {name} A {{{plain(source)}}} Y {{{output}}}")
    lines.append("")
    lines.append("# changed registers onto their new cones")
    for register, net in sorted(rewired.items()):
        lines.append(f"eco_rewire {{{plain(register)}}} D {{{plain(net)}}}")
    lines.append("")
    lines.append("# gates left without loads")
    for name in sorted(dead):
        lines.append(f"eco_remove {{{plain(name)}}}")
    with open(patch_path, "w") as patch:
        patch.write("\n".join(lines) + "\n")

    report.append(f"patch gates: {len(copied) + len(inverters)}")
    report.append(f"gates copied from the resynthesized netlist: {len(copied)}")
    cell_counts = {}
    for cell, _, _ in copied.values():
        cell_counts[cell] = cell_counts.get(cell, 0) + 1
    report += [f"  {cell} {count}" for cell, count in sorted(cell_counts.items())]
    report.append(f"inverters for nets found only inverted: {len(inverters)}")
    report.append(f"cut points on nets of the routed netlist: {len(cut)}")
    report.append(f"gates removed as dead: {len(dead)}")
    dead_counts = {}
    for name in dead:
        cell = routed.instances[name][0]
        dead_counts[cell] = dead_counts.get(cell, 0) + 1
    report += [f"  {cell} {count}" for cell, count in sorted(dead_counts.items())]
    report.append(f"simulated vectors: {VECTORS}")
    with open(report_path, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("    ")))


if __name__ == "__main__":
    main()
