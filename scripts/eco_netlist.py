"""Flat structural netlists as written by synthesis and the router: cells, pins and nets."""

import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)")


def clean(name):
    """A name as the database keeps it: an escaped name's brackets stay escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def expand_bus(kind, line):
    """Port or wire declarations, with their bits."""
    match = re.match(r"\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*);", line, re.S)
    names = [clean(n) for n in match.group(5).split(",") if n.strip()]
    bits = []
    for name in names:
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            step = 1 if high >= low else -1
            bits += [f"{name}[{i}]" for i in range(low, high + step, step)]
        else:
            bits.append(name)
    return bits


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                getattr(self, head + "s").extend(expand_bus(head, statement + ";"))
            elif head == "wire":
                continue
            elif head == "assign":
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            else:
                match = INSTANCE.match(statement + ";")
                if not match:
                    raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
                master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
                connections = {}
                for pin, net in PIN.findall(pins):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [clean(b) for b in re.split(r",(?![^\\]*\s)|\s*,\s*", net[1:-1]) if b.strip()]
                        bits = [b.strip() for b in re.findall(r"\\\S+\s|[^,\s]+", net[1:-1])]
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = clean(bit)
                    elif net:
                        connections[pin] = clean(net)
                if master not in directions:
                    raise ValueError(f"{path}: no LEF pins for {master}")
                self.cells[name] = (master, connections)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name in self.outputs:
            self.loads.setdefault(name, []).append(("port", name))


def lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions
