#!/usr/bin/env python3
import sys
from collections import defaultdict

from netlist import OUTPUT_PINS, read

CHAINS = 16
PARTITIONS = ("cvb_tile", "cvb_writer")


def fail(message):
    print(f"scan chains: FAIL, {message}")
    sys.exit(1)


def loads_of(modules):
    loads = {}
    for module in modules.values():
        table = defaultdict(list)
        for cell, name, connections in module.instances:
            for pin, nets in connections.items():
                partition = modules.get(cell)
                for index, net in enumerate(nets):
                    if partition:
                        width = len(nets)
                        bit = f"{pin}[{width - 1 - index}]" if width > 1 or f"{pin}[0]" in partition.ports else pin
                        if partition.ports.get(bit) != "input":
                            continue
                        table[module.net(net)].append((cell, name, bit, connections))
                    elif pin not in OUTPUT_PINS:
                        table[module.net(net)].append((cell, name, pin, connections))
        loads[module.name] = table
    return loads


def single(connections, pin):
    nets = connections.get(pin)
    return nets[0] if nets else None


def trace(modules, loads, chain):
    # walk from the top's scan_in to its scan_out, one step per scan element
    stack = [("cvb", None)]
    net = modules["cvb"].net(f"scan_in[{chain}]")
    flops = 0
    inversions = 0
    segments = []
    # A net that starts at a scan input, a lockup latch or a segment's
    # scan_out carries scan data alone, and must reach nothing but the
    # chain's next element: function mode's constraints take the setup check
    # off these paths.
    strict = True
    for _ in range(1_000_000):
        module_name, parent = stack[-1]
        module = modules[module_name]
        net = module.net(net)

        if module.ports.get(net) == "output" or any(
                module.ports.get(port) == "output" and module.net(port) == net for port in module.ports
                if port.startswith("scan_out")):
            port = net if module.ports.get(net) == "output" else next(
                port for port in module.ports if port.startswith("scan_out") and module.net(port) == net)
            if parent is None:
                if port != f"scan_out[{chain}]":
                    fail(f"chain {chain} leaves the top at {port}")
                return flops, inversions, segments
            stack.pop()
            strict = True
            upper, connections = parent
            base, index = port.split("[")
            nets = connections[base]
            net = nets[len(nets) - 1 - int(index.rstrip("]"))]
            continue

        targets = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, name, pin, connections in loads[module_name].get(current, []):
                if cell in modules and pin.startswith("scan_in"):
                    targets.append(("partition", cell, name, pin, connections, inverted))
                elif pin == "SI" or (cell.startswith("DLL") and pin == "D"):
                    targets.append(("cell", cell, name, pin, connections, inverted))
                elif cell.startswith(("BUF", "HB")) and pin == "A":
                    frontier.append((module.net(single(connections, "Y")), inverted))
                elif cell.startswith(("INV", "CKINV")) and pin == "A":
                    frontier.append((module.net(single(connections, "Y")), inverted ^ 1))
                elif strict:
                    fail(f"chain {chain}: scan net {current} in {module_name} also reaches {name}/{pin} ({cell})")
            for port in module.ports:
                if port.startswith("scan_out") and module.ports[port] == "output" and module.net(port) == current \
                        and current != net:
                    targets.append(("port", None, port, None, None, inverted))
        if len(targets) != 1:
            where = f"{module_name} net {net}"
            fail(f"chain {chain} has {len(targets)} next elements at {where}")
        kind, cell, name, pin, connections, inverted = targets[0]
        inversions += inverted
        if kind == "port":
            net = module.net(name)
            continue
        if kind == "partition":
            segments.append(f"{name}")
            stack.append((cell, (module_name, connections)))
            net = pin
            strict = True
            continue
        if pin == "SI":
            strict = False
            flops += 1
            inversions += 1 if "QN" in connections else 0
            net = single(connections, "QN") or single(connections, "Q")
        else:
            strict = True
            net = single(connections, "Q")
        if net is None:
            fail(f"chain {chain} ends at {name}, whose output is open")
    fail(f"chain {chain} does not end")


def drivers_of(module):
    table = {}
    for cell, name, connections in module.instances:
        for pin in OUTPUT_PINS:
            for net in connections.get(pin, []):
                table[module.net(net)] = (cell, name, connections)
    return table


def check_enables(modules):
    # every scan enable pin (scan flops' SE, clock gates' SE, partitions'
    # scan_en) is driven from its level's scan_en port through buffers and
    # pairs of inverters alone, so that the mode's case analysis holds it
    count = 0
    for module in modules.values():
        drivers = drivers_of(module)
        for cell, name, connections in module.instances:
            pins = ["scan_en"] if cell in modules else ["SE"]
            for pin in pins:
                nets = connections.get(pin)
                if not nets:
                    continue
                net = module.net(nets[0])
                inversions = 0
                for _ in range(1000):
                    if module.ports.get(net) == "input":
                        break
                    driver = drivers.get(net)
                    if driver is not None and driver[0].startswith(("INV", "CKINV")):
                        inversions += 1
                    elif driver is None or not driver[0].startswith(("BUF", "HB")):
                        what = "no driver" if driver is None else f"{driver[1]} ({driver[0]})"
                        fail(f"{module.name}: {name}/{pin} is driven by {what}, not from scan_en through buffers")
                    net = module.net(single(driver[2], "A"))
                if net != "scan_en" or inversions % 2:
                    fail(f"{module.name}: {name}/{pin} comes from port {net} through {inversions} inverters, "
                         "not from scan_en through buffers")
                count += 1
    print(f"scan enables: {count} pins driven from scan_en through buffers and inverter pairs alone")


modules = read(sys.argv[2:])
for name in ("cvb",) + PARTITIONS:
    if name not in modules:
        fail(f"no module {name} among {' '.join(sys.argv[2:])}")
loads = loads_of(modules)
check_enables(modules)
lengths = []
inverting = []
for chain in range(CHAINS):
    flops, inversions, segments = trace(modules, loads, chain)
    lengths.append(flops)
    inverting.append(inversions % 2)
    print(f"chain {chain}: {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}, "
          f"through {' '.join(segments)}")
with open(sys.argv[1], "w") as header:
    print("// generated by scripts/scan_chains.py from the stitched netlists", file=header)
    print(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};", file=header)
    print(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverting))}}};", file=header)
print(f"scan chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
