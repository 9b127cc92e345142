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
            continue
        if pin == "SI":
            flops += 1
            inversions += 1 if "QN" in connections else 0
            net = single(connections, "QN") or single(connections, "Q")
        else:
            net = single(connections, "Q")
        if net is None:
            fail(f"chain {chain} ends at {name}, whose output is open")
    fail(f"chain {chain} does not end")


modules = read(sys.argv[2:])
for name in ("cvb",) + PARTITIONS:
    if name not in modules:
        fail(f"no module {name} among {' '.join(sys.argv[2:])}")
loads = loads_of(modules)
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
