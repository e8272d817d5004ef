#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist: length and inversion of each."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BAD_FLOP = re.compile(r"^SDFL")
BUFFER = re.compile(r"^(BUFx|HB[0-9]x|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    # escaped identifiers end at white space and keep their brackets
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(tokens, position):
    # [msb:lsb] at tokens[position]; returns (msb, lsb, next position)
    if tokens[position] != "[":
        return None, None, position
    msb = int(tokens[position + 1])
    if tokens[position + 2] == ":":
        lsb = int(tokens[position + 3])
        return msb, lsb, position + 5
    return msb, msb, position + 3


def parse(text):
    tokens = list(tokenize(strip_comments(text)))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                msb, lsb, position = parse_range(tokens, position)
                while True:
                    name = tokens[position]
                    if word != "wire":
                        module.ports[name] = word
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                position += 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                module.assigns.append((tokens[position + 1:equal], tokens[equal + 1:end]))
                position = end + 1
            else:
                master = word
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                        position += 1
                name = tokens[position]
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise NetlistError(f"unparsed connection in {module.name}/{name}: {tokens[position]}")
                    pin = tokens[position + 1]
                    depth = 0
                    position += 2
                    expression = []
                    while True:
                        token = tokens[position]
                        if token == "(":
                            depth += 1
                            if depth > 1:
                                expression.append(token)
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                            expression.append(token)
                        else:
                            expression.append(token)
                        position += 1
                    pins[pin] = expression
                position += 1
                if tokens[position] != ";":
                    raise NetlistError(f"unparsed instance {module.name}/{name}")
                position += 1
                module.instances.append((master, name, pins))
        modules[module.name] = module
        position += 1
    return modules


def bits(module, expression):
    """Net bit names of an expression, most significant first."""
    if not expression:
        return []
    if expression[0] == "{":
        items = []
        current = []
        for token in expression[1:-1]:
            if token == ",":
                items.append(current)
                current = []
            else:
                current.append(token)
        items.append(current)
        result = []
        for item in items:
            result.extend(bits(module, item))
        return result
    name = expression[0]
    if re.match(r"^\d+'", name):
        width = int(name.split("'")[0])
        return [f"const:{name}"] * width
    if len(expression) > 1 and expression[1] == "[":
        msb, lsb, _ = parse_range(expression, 1)
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


# Each chain runs from scan_in[i] through buffers, inverters and scan flops
# (SI to QN) to a scan_out port. A block whose module is among the netlists, a
# walker at the top, is passed through its own chain of the same port bit.
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.maps = {}

    def loads(self, module):
        table = {}
        for master, name, pins in module.instances:
            sub = self.modules.get(master)
            for pin, expression in pins.items():
                if sub is not None:
                    formal = port_bits(sub, pin)
                    actual = bits(module, expression)
                    if len(formal) != len(actual):
                        raise NetlistError(f"{module.name}/{name}.{pin}: {len(actual)} bits for {len(formal)}")
                    if sub.ports.get(pin) == "input":
                        for formal_bit, net in zip(formal, actual):
                            table.setdefault(net, []).append(("block", master, name, formal_bit, pins))
                elif pin in ("SI", "A"):
                    for net in bits(module, expression):
                        table.setdefault(net, []).append(("cell", master, name, pin, pins))
        for left, right in module.assigns:
            for target, source in zip(bits(module, left), bits(module, right)):
                table.setdefault(source, []).append(("assign", None, None, target, None))
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    table.setdefault(bit, []).append(("port", None, None, bit, None))
        return table

    def chain_map(self, name):
        if name in self.maps:
            return self.maps[name]
        module = self.modules[name]
        table = self.loads(module)
        result = {}
        for start in port_bits(module, "scan_in"):
            result[start] = self.follow(module, table, start)
        self.maps[name] = result
        return result

    def reach(self, module, table, net, parity, seen):
        """Scan continuations reachable from net through buffers and inverters."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        for kind, master, name, pin, pins in table.get(net, []):
            if kind == "port":
                if pin.startswith("scan_out["):
                    found.append(("out", pin, parity, None))
            elif kind == "assign":
                found.extend(self.reach(module, table, pin, parity, seen))
            elif kind == "block":
                if pin.startswith("scan_in["):
                    found.append(("block", (master, name, pin, pins), parity, None))
            elif pin == "SI":
                if BAD_FLOP.match(master):
                    raise NetlistError(f"falling-edge scan flop {name} in a chain")
                if SCAN_FLOP.match(master):
                    found.append(("flop", name, parity, pins))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                outputs = bits(module, pins.get("Y", []))
                if len(outputs) == 1:
                    flip = 1 if INVERTER.match(master) else 0
                    found.extend(self.reach(module, table, outputs[0], parity ^ flip, seen))
        return found

    def follow(self, module, table, start):
        net = start
        length = 0
        parity = 0
        flops = []
        visited = set()
        while True:
            found = self.reach(module, table, net, 0, set())
            if len(found) != 1:
                where = ", ".join(f"{kind} {item if kind != 'block' else item[1] + '.' + item[2]}" for kind, item, _, _ in found)
                raise NetlistError(f"{module.name} chain from {start}: net {net} reaches {len(found)} scan loads ({where})")
            kind, item, step_parity, pins = found[0]
            parity ^= step_parity
            if kind == "out":
                return {"out": item, "length": length, "invert": parity, "flops": flops,
                        "first": flops[0] if flops else "", "last": flops[-1] if flops else ""}
            if kind == "flop":
                if item in visited:
                    raise NetlistError(f"{module.name} chain from {start} loops at {item}")
                visited.add(item)
                flops.append(item)
                length += 1
                parity ^= 1
                outputs = bits(module, pins.get("QN", []))
                if len(outputs) != 1:
                    raise NetlistError(f"{module.name} chain from {start}: {item} has no QN net")
                net = outputs[0]
                continue
            master, name, pin, pins = item
            inner = self.chain_map(master)[pin]
            length += inner["length"]
            parity ^= inner["invert"]
            flops.append(f"{name}/{inner['first']}")
            flops.append(f"{name}/{inner['last']}")
            sub = self.modules[master]
            formal = port_bits(sub, "scan_out")
            actual = bits(module, pins["scan_out"])
            net = actual[formal.index(inner["out"])]
            if net.startswith("const:"):
                raise NetlistError(f"{module.name}/{name} {inner['out']} is unconnected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="the stitching report, to compare the level's own chains with")
    parser.add_argument("--memory", help="hex file for the bench: one word per chain, {invert, length}")
    parser.add_argument("--list", help="file of every chain's members, one 'chain name' line each")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as handle:
            modules.update(parse(handle.read()))
    if arguments.top not in modules:
        print(f"ERROR no module {arguments.top} in the netlists")
        return 1
    top = modules[arguments.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        print(f"ERROR {arguments.top} has no scan ports")
        return 1

    try:
        chains = Tracer(modules).chain_map(arguments.top)
    except NetlistError as error:
        print(f"ERROR {error}")
        return 1

    failed = False
    words = []
    for index, start in enumerate(port_bits(top, "scan_in")[::-1]):
        chain = chains[start]
        expected_out = f"scan_out[{index}]"
        status = "ok"
        if chain["out"] != expected_out:
            status = f"ends at {chain['out']}"
            failed = True
        if chain["length"] == 0:
            status = "no flops"
            failed = True
        print(f"chain {index} length {chain['length']} invert {chain['invert']} {status} {chain['first']} .. {chain['last']}")
        words.append((chain["invert"] << 31) | chain["length"])

    if arguments.report:
        with open(arguments.report) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) < 4 or fields[0] != "chain":
                    print(f"ERROR unparsed report line: {line.strip()}")
                    failed = True
                    continue
                index, length = int(fields[1]), int(fields[3])
                traced = chains[f"scan_in[{index}]"]["length"]
                if traced != length:
                    print(f"ERROR chain {index}: report gives {length}, netlist {traced}")
                    failed = True

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for index, start in enumerate(port_bits(top, "scan_in")[::-1]):
                for name in chains[start]["flops"]:
                    handle.write(f"{index} {name}\n")

    if arguments.memory:
        with open(arguments.memory, "w") as handle:
            for word in words:
                handle.write(f"{word:08x}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
