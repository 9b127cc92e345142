import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}

TOKEN = re.compile(r"\\\S+\s|\w+(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{}(),.;=\[\]:]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def bits(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expand(tokens, ranges):
    result = []
    for token in tokens:
        if token in "{},":
            continue
        part = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", token)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            result += [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
        elif constant:
            result += ["<constant>"] * int(constant.group(1))
        else:
            result += bits(token.strip(), ranges)
    return result


def read(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//.*", "", open(path).read())
        for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            module = Module(body.group(1))
            modules[module.name] = module
            statements = body.group(2).split(";")
            for statement in statements[1:]:
                words = statement.split()
                if not words:
                    continue
                if words[0] in ("input", "output", "inout", "wire"):
                    declared = re.match(r"\s*(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                    for name in declared.group(4).replace(",", " ").split():
                        if declared.group(2) is not None:
                            module.ranges[name] = (int(declared.group(2)), int(declared.group(3)))
                        if words[0] != "wire":
                            for bit in bits(name, module.ranges):
                                module.ports[bit] = words[0]
                    continue
                if words[0] == "assign":
                    left, right = statement.split("=", 1)
                    left = expand(TOKEN.findall(left.replace("assign", "", 1)), module.ranges)
                    right = expand(TOKEN.findall(right), module.ranges)
                    if len(left) != len(right):
                        raise ValueError(f"{path}: cannot read '{statement.strip()}'")
                    for target, source in zip(left, right):
                        if source != "<constant>":
                            module.aliases[target] = source
                    continue
                head = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not head:
                    raise ValueError(f"{path}: cannot read '{statement.strip()[:80]}'")
                cell, name, body_text = head.groups()
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body_text):
                    connections[pin.group(1)] = expand(TOKEN.findall(pin.group(2)), module.ranges)
                module.instances.append((cell, name.strip(), connections))
    return modules
