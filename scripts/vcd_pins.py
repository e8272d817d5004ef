#!/usr/bin/env python3
"""Name every cell pin of a netlist-level VCD after the net that it sits on."""
import argparse
import re
import shutil
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
MODEL = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default="power_window.bench.dut")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells, for their names")
    parser.add_argument("--netlist", action="append", required=True, metavar="SCOPE=FILE",
                        help="netlist of the scope below the root ('' for the root), as often as needed")
    parser.add_argument("--min-share", type=float, default=95.0,
                        help="least share of the netlists' cell pins that must find their net's variable")
    options = parser.parse_args()

    known = set()
    for path in options.models:
        known.update(MODEL.findall(read(path)))
    if not known:
        fail("no cell found in the models")

    connections = {}
    for entry in options.netlist:
        scope, _, path = entry.partition("=")
        found = []
        for cell, instance, body in INSTANCE.findall(read(path)):
            if cell in KEYWORDS or cell not in known:
                continue
            for pin, net in PIN.findall(body):
                if net.strip():
                    found.append((instance.lstrip("\\"), pin, net.strip().lstrip("\\")))
        if not found:
            fail(f"{path} has no cell of the models")
        connections[scope] = found

    try:
        source = open(options.vcd)
    except OSError as error:
        fail(f"cannot read {options.vcd}: {error}")
    # The power analysis reads activity at cell pins, while the dump holds nets. Each pin
    # on a scalar net gets a variable with the net's identifier, so the body is copied
    # unchanged. Loads are named too, or the analysis would propagate their activity
    # through the driving cell's function instead of taking the net's.
    with source, open(options.out, "w") as target:
        scopes = []
        variables = {}
        pending = []
        for line in source:
            words = line.split()
            if words and words[0] == "$scope":
                scopes.append(words[2])
            elif words and words[0] == "$var":
                variables.setdefault(".".join(scopes), {})[words[4]] = (words[3], words[2], len(words) > 6)
            elif words and words[0] == "$upscope":
                path = ".".join(scopes)
                relative = path[len(options.root):].lstrip(".") if path.startswith(options.root) else None
                if relative in connections:
                    names = variables.get(path, {})
                    mapped = 0
                    by_instance = {}
                    for instance, pin, net in connections[relative]:
                        if net in names and names[net][1] == "1" and not names[net][2]:
                            by_instance.setdefault(instance, []).append(f"$var wire 1 {names[net][0]} {pin} $end\n")
                            mapped += 1
                    for instance, lines in by_instance.items():
                        target.write(f"$scope module {instance} $end\n{''.join(lines)}$upscope $end\n")
                    share = 100.0 * mapped / len(connections[relative])
                    pending.append(relative)
                    print(f"INFO  {relative or 'top'}: {mapped} of {len(connections[relative])} cell pins ({share:.1f}%) named from their net")
                    if share < options.min_share:
                        fail(f"only {share:.1f}% of the cell pins of {relative or 'the top'} are in the dump")
                scopes.pop()
            target.write(line)
            if words and words[0] == "$enddefinitions":
                break
        missing = set(connections) - set(pending)
        if missing:
            fail(f"the dump has no scope {', '.join(sorted(missing))} below {options.root}")
        shutil.copyfileobj(source, target, 1 << 24)


if __name__ == "__main__":
    main()
