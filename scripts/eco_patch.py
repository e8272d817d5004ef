#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist, mapped onto a routed netlist.

Registers keep their names across synthesis runs, gates and nets do not. Every net of both netlists gets a signature from
one random simulation, with each register output, input port and macro output given the same random value in both. A net
of the new netlist that some routed net already equals is taken from the routed design, so only logic that reads the new
registers is copied. A net that the random leaves set to one value nearly always (a decode of many bits, say) tells
nothing by its value, so such a net is copied rather than matched. Sign-off's equivalence check then proves the patched
netlist. The result is a Tcl file of database edits and a report of what they add and sweep.
"""

import argparse
import collections
import gzip
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import eco_netlist  # noqa: E402

WORDS = 64
HEALTHY = 8
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


COMPILED = {}


def compile_function(text, inputs, mask=MASK):
    key = (text, mask)
    if key in COMPILED:
        return COMPILED[key]
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    COMPILED[key] = eval(f"lambda v: ({expression}) & mask", {"mask": mask})  # noqa: S307
    return COMPILED[key]


def healthy(value):
    """A value that random leaves drive both ways often enough to tell functions apart by it."""
    ones = bin(value).count("1")
    return HEALTHY <= ones <= WIDTH - HEALTHY


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


def is_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fake")


def base(name):
    return name.split("$")[0]


def weighted_bits():
    """Random leaf bits, each 64-bit word with its own weight, so that wide decodes and long
    conjunctions see both values in some words."""
    value = 0
    for word in range(WORDS):
        depth = random.choice([0, 0, 2, 2, 5, 5])
        bits = random.getrandbits(64)
        ones = random.random() < 0.5
        for _ in range(depth):
            bits = bits | random.getrandbits(64) if ones else bits & random.getrandbits(64)
        value |= bits << (64 * word)
    return value


class Simulation:
    """Bit-parallel values of every net, from the shared random leaves."""

    def __init__(self, netlist, functions, leaves, new_registers=(), mask=MASK):
        self.mask = mask
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}
        self.new_registers = set(new_registers)

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = weighted_bits()
        return self.leaves[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                self.values[top] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.values[top] = self.leaf(("port", top))
                stack.pop()
                continue
            master, connections = self.netlist.cells[instance]
            if is_register(master):
                self.values[top] = self.leaf(("register", base(instance)))
                stack.pop()
                continue
            if is_macro(master) or is_gate(master):
                self.values[top] = self.leaf(("pin", instance, pin))
                stack.pop()
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                if master.startswith("TIEHI"):
                    self.values[top] = self.mask
                elif master.startswith("TIELO"):
                    self.values[top] = 0
                else:
                    raise ValueError(f"no function for {master}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if self.netlist.directions[master].get(p) != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            compiled = compile_function(function, inputs, self.mask)
            self.values[top] = compiled({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


SUPPORT_LIMIT = 16


def leaf_key(netlist, net):
    """The shared leaf that drives a net, or None for a gate's output."""
    driver = netlist.driver.get(net)
    if driver is None:
        return ("none", net)
    instance, pin = driver
    if instance == "port":
        return ("port", net)
    master = netlist.cells[instance][0]
    if is_register(master):
        return ("register", base(instance))
    if is_macro(master) or is_gate(master):
        return ("pin", instance, pin)
    return None


def support(netlist, net, cache):
    """The leaves that a net depends on, or None when they are more than SUPPORT_LIMIT."""
    if net in cache:
        return cache[net]
    stack = [net]
    while stack:
        top = stack[-1]
        if top in cache:
            stack.pop()
            continue
        key = leaf_key(netlist, top)
        if key is not None:
            cache[top] = frozenset() if key[0] == "none" else frozenset([key])
            stack.pop()
            continue
        instance = netlist.driver[top][0]
        master, connections = netlist.cells[instance]
        inputs = [n for p, n in connections.items() if netlist.directions[master].get(p) != "OUTPUT"]
        pending = [n for n in inputs if n not in cache]
        if pending:
            stack.extend(pending)
            continue
        leaves = set()
        for n in inputs:
            if cache[n] is None:
                leaves = None
                break
            leaves |= cache[n]
            if len(leaves) > SUPPORT_LIMIT:
                leaves = None
                break
        cache[top] = None if leaves is None else frozenset(leaves)
        stack.pop()
    return cache[net]


def proved_equal(first, first_net, second, second_net, functions, leaves, invert=False):
    """Both nets compared over every value of their common leaves."""
    keys = sorted(leaves, key=repr)
    size = 1 << len(keys)
    mask = (1 << size) - 1
    table = {}
    for index, key in enumerate(keys):
        pattern = 0
        block = 1 << index
        ones = ((1 << block) - 1) << block
        period = 2 * block
        word = 0
        for start in range(0, size, period):
            word |= ones << start
        table[key] = word & mask
    a = Simulation(first, functions, dict(table), mask=mask).value(first_net)
    b = Simulation(second, functions, dict(table), mask=mask).value(second_net)
    return a == ((~b & mask) if invert else b)


def clock_source(netlist, net, stop_at_gates=True):
    """The gate or port behind a clock net, through clock buffers and inverters."""
    seen = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return ("port", net)
        master, connections = netlist.cells[instance]
        if is_gate(master) and stop_at_gates:
            return ("gate", instance)
        if master.startswith("BUF") or master.startswith("INV") or master.startswith("CKINV"):
            net = connections["A"]
            seen += 1
            if seen > 64:
                raise ValueError(f"clock net {net} does not end")
            continue
        return ("cell", instance)


def gate_sinks(netlist, gate):
    """Registers behind a gate's output, through clock buffers."""
    sinks = set()
    stack = [netlist.cells[gate][1]["GCLK"]]
    while stack:
        net = stack.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                continue
            master, connections = netlist.cells[instance]
            if is_register(master) and pin == "CLK":
                sinks.add(instance)
            elif master.startswith("BUF") or master.startswith("INV") or master.startswith("CKINV"):
                stack.append(connections["Y"])
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--scan-report", required=True, help="stitching report of the routed design")
    parser.add_argument("--scan-out", required=True, help="stitching report with the patch's flops")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    directions = eco_netlist.lef_directions(args.lef)
    functions = liberty_functions(args.lib)
    routed = eco_netlist.Netlist(args.routed, directions)
    old = eco_netlist.Netlist(args.old, directions)
    new = eco_netlist.Netlist(args.new, directions)

    # registers that the change adds
    old_registers = {base(n) for n, (m, _) in old.cells.items() if is_register(m)}
    routed_registers = {base(n): n for n, (m, _) in routed.cells.items() if is_register(m)}
    added = sorted(n for n, (m, _) in new.cells.items() if is_register(m) and base(n) not in old_registers)
    missing = sorted(base(n) for n, (m, _) in new.cells.items() if is_register(m) and base(n) not in routed_registers
                     and base(n) in old_registers)
    if missing:
        raise SystemExit(f"registers of the new netlist missing from the routed one: {missing[:10]}")
    removed = sorted(r for r in old_registers if r not in {base(n) for n, (m, _) in new.cells.items() if is_register(m)})
    if removed:
        raise SystemExit(f"the change removes registers, which this patch does not handle: {removed[:10]}")

    # shared random leaves, and every net's value in both designs
    leaves = {}
    new_values = Simulation(new, functions, leaves, added)
    routed_values = Simulation(routed, functions, leaves)
    for net in list(routed.driver):
        routed_values.value(net)
    for net in list(new.driver):
        new_values.value(net)

    # routed nets by value; new loads go to the copy with the fewest loads so far
    by_value = {}
    load_count = {}
    for net, value in routed_values.values.items():
        driver = routed.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        if instance != "port":
            master = routed.cells[instance][0]
            if is_gate(master) or master.startswith("TIE"):
                continue
        by_value.setdefault(value, []).append(net)
        load_count[net] = len(routed.loads.get(net, [])) + (1000 if instance == "port" else 0)

    new_support = {}
    routed_support = {}
    proofs = collections.Counter()

    def proved_match(net, value, invert):
        """The least loaded routed net that is proved equal to a new net, or None."""
        leaves_new = support(new, net, new_support)
        if leaves_new is None:
            proofs["support too wide"] += 1
            return None
        for candidate in sorted(by_value[value], key=lambda n: (load_count[n], n)):
            if support(routed, candidate, routed_support) != leaves_new:
                continue
            if proved_equal(new, net, routed, candidate, functions, leaves_new, invert):
                load_count[candidate] += 1
                proofs["proved"] += 1
                return candidate
            proofs["refuted"] += 1
        return None

    # which endpoints read the new registers
    added_set = set(added)
    depends = {}

    def reads_new(net):
        if net in depends:
            return depends[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in depends:
                stack.pop()
                continue
            driver = new.driver.get(top)
            if driver is None or driver[0] == "port":
                depends[top] = False
                stack.pop()
                continue
            master, connections = new.cells[driver[0]]
            if is_register(master):
                depends[top] = driver[0] in added_set
                stack.pop()
                continue
            if is_macro(master) or is_gate(master):
                depends[top] = False
                stack.pop()
                continue
            inputs = [n for p, n in connections.items() if new.directions[master].get(p) != "OUTPUT"]
            pending = [n for n in inputs if n not in depends]
            if pending:
                stack.extend(pending)
                continue
            depends[top] = any(depends[n] for n in inputs)
            stack.pop()
        return depends[net]

    # new netlist gates against routed gates, by the registers behind them
    routed_gate_of = {}
    for name, (master, _) in routed.cells.items():
        if is_gate(master):
            for sink in gate_sinks(routed, name):
                routed_gate_of[base(sink)] = name
    new_gate_sinks = {name: {base(s) for s in gate_sinks(new, name)} for name, (m, _) in new.cells.items() if is_gate(m)}

    edits = []
    created = collections.Counter()
    resolved = {}
    new_cells = {}
    serial = [0]

    def fresh(kind):
        serial[0] += 1
        return f"{args.prefix}{kind}{serial[0]}"

    def add_cell(master, name, connections, near):
        new_cells[name] = (master, connections, near)
        created[master] += 1

    flop_names = {n: base(n) for n in added}
    flop_output = {n: fresh("n") for n in added}

    def resolve(net):
        """A routed net, or a new one, that carries the new netlist's net."""
        if net in resolved:
            return resolved[net]
        driver = new.driver.get(net)
        if driver is not None and driver[0] != "port" and driver[0] in added_set:
            resolved[net] = flop_output[driver[0]]
            return resolved[net]
        value = new_values.value(net)
        if value in by_value and not reads_new(net):
            match = proved_match(net, value, False)
            if match:
                resolved[net] = match
                return match
        inverse = ~value & MASK
        if inverse in by_value and not reads_new(net):
            source = proved_match(net, inverse, True)
            if source:
                output = fresh("n")
                add_cell(args.inverter, fresh("inv"), {"A": source, "Y": output}, [source])
                resolved[net] = output
                return output
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} of the new netlist has no routed equal")
        instance, pin = driver
        master, connections = new.cells[instance]
        if is_register(master) or is_macro(master) or is_gate(master):
            raise SystemExit(f"net {net} from {instance}/{pin} has no routed equal")
        output = fresh("n")
        resolved[net] = output
        pins = {}
        for p, n in connections.items():
            if new.directions[master].get(p) == "OUTPUT":
                pins[p] = output if n == net else None
            else:
                pins[p] = resolve(n)
        pins = {p: n for p, n in pins.items() if n is not None}
        add_cell(master, fresh("g"), pins, [n for p, n in pins.items() if n != output] or [output])
        return output

    # changed endpoints of registers and gates that exist in the routed design
    reconnect = []
    for name, (master, connections) in sorted(new.cells.items()):
        if name in added_set:
            continue
        if is_register(master):
            for pin, net in connections.items():
                if new.directions[master].get(pin) == "OUTPUT" or pin == "CLK":
                    continue
                if reads_new(net):
                    reconnect.append((routed_registers[base(name)], "D" if pin == "D" else pin, net))
        elif is_gate(master):
            net = connections.get("ENA")
            if net and reads_new(net):
                sinks = new_gate_sinks[name]
                gates = {routed_gate_of.get(s) for s in sinks if s in routed_registers}
                if len(gates) != 1 or None in gates:
                    raise SystemExit(f"gate {name} has no single routed counterpart: {sorted(gates, key=str)[:4]}")
                gate = gates.pop()
                routed_sinks = {base(s) for s in gate_sinks(routed, gate)}
                if routed_sinks - sinks:
                    raise SystemExit(f"routed gate {gate} clocks registers outside {name}")
                reconnect.append((gate, "ENA", net))
        elif is_macro(master):
            for pin, net in connections.items():
                if new.directions[master].get(pin) != "OUTPUT" and reads_new(net):
                    raise SystemExit(f"macro pin {name}/{pin} reads the new registers, which this patch does not handle")
    for port in new.outputs:
        if reads_new(port):
            raise SystemExit(f"output {port} reads the new registers, which this patch does not handle")

    unchanged = 0
    for instance, pin, net in reconnect:
        current = routed.cells[instance][1].get(pin)
        value = new_values.value(net)
        leaves_new = support(new, net, new_support)
        if (current is not None and routed_values.value(current) == value and leaves_new is not None
                and support(routed, current, routed_support) == leaves_new
                and proved_equal(new, net, routed, current, functions, leaves_new)):
            unchanged += 1
            continue
        target = resolve(net)
        edits.append(("connect", instance, pin, target))

    # new registers: a scan flop each, clocked from a neighbour's leaf or from a copied gate
    routed_by_module = collections.defaultdict(list)
    for name, (master, _) in routed.cells.items():
        if is_register(master):
            routed_by_module[base(name).rsplit(".", 1)[0] if "." in base(name) else ""].append(name)

    def module_of(name):
        return base(name).rsplit(".", 1)[0] if "." in base(name) else ""

    def neighbours(name, test):
        module = module_of(name)
        while True:
            found = [n for n in routed_by_module.get(module, []) if test(n)]
            found += [n for m, names in routed_by_module.items() if m.startswith(module + ".") for n in names if test(n)]
            if found or module == "":
                return sorted(found)
            module = module.rsplit(".", 1)[0] if "." in module else ""

    new_gates = {}
    clock_choice = {}
    for name in added:
        master, connections = new.cells[name]
        source = clock_source(new, connections["CLK"])
        if source[0] == "gate" and source[1] in new_gate_sinks and not source[1].startswith("u_"):
            sinks = new_gate_sinks[source[1]]
            gates = {routed_gate_of.get(s) for s in sinks if s in routed_registers}
            gates.discard(None)
            if len(gates) == 1:
                gate = gates.pop()
                if not ({base(s) for s in gate_sinks(routed, gate)} - sinks):
                    behind = sorted(s for s in gate_sinks(routed, gate))
                    mates = [s for s in behind if module_of(s) == module_of(name)] or behind
                    clock_choice[name] = ("leaf", routed.cells[mates[0]][1]["CLK"], mates[0])
                    continue
            if gates:
                raise SystemExit(f"{name}: its gate's registers are split over routed gates {sorted(gates)}")
            gate_master, gate_pins = new.cells[source[1]]
            upstream = clock_source(new, gate_pins["CLK"])
            enable = new_values.value(gate_pins["ENA"])
            enable_leaves = support(new, gate_pins["ENA"], new_support)
            same = sorted(g for g, (m, c) in routed.cells.items() if is_gate(m) and enable_leaves is not None
                          and routed_values.value(c["ENA"]) == enable
                          and support(routed, c["ENA"], routed_support) == enable_leaves
                          and proved_equal(new, gate_pins["ENA"], routed, c["ENA"], functions, enable_leaves)
                          and clock_source(routed, c["CLK"]) == upstream and gate_sinks(routed, g))
            if same and not reads_new(gate_pins["ENA"]):
                behind = sorted(gate_sinks(routed, same[0]))
                mates = [s for s in behind if module_of(s) == module_of(name)] or behind
                clock_choice[name] = ("leaf", routed.cells[mates[0]][1]["CLK"], mates[0])
                continue
            if source[1] not in new_gates:
                peers = [g for g, (m, _) in routed.cells.items() if is_gate(m)
                         and clock_source(routed, routed.cells[g][1]["CLK"]) == upstream]
                peers.sort(key=lambda g: (not g.startswith(module_of(name) + "."), g))
                if not peers:
                    raise SystemExit(f"{name}: no routed gate on the clock {upstream}")
                gate_name = fresh("clock_gate")
                output = fresh("gclk")
                # The released gates take the test enable on SE, which synthesis left tied off.
                pins = {"CLK": routed.cells[peers[0]][1]["CLK"], "ENA": resolve(gate_pins["ENA"]),
                        "SE": routed.cells[peers[0]][1]["SE"], "GCLK": output}
                add_cell(gate_master, gate_name, pins, [pins["ENA"], peers[0]])
                new_gates[source[1]] = (gate_name, output, peers[0])
            gate_name, output, peer = new_gates[source[1]]
            clock_choice[name] = ("gate", output, gate_name)
        else:
            mates = neighbours(name, lambda n: clock_source(routed, routed.cells[n][1]["CLK"]) == source)
            if not mates:
                raise SystemExit(f"{name}: no routed register on the clock {source}")
            clock_choice[name] = ("leaf", routed.cells[mates[0]][1]["CLK"], mates[0])

    # scan chain links: each scan input and the register whose output feeds it
    chain_next = {}
    for name, (master, connections) in routed.cells.items():
        if master.startswith("SDF") and "SI" in connections:
            driver = routed.driver.get(connections["SI"])
            while driver and driver[0] != "port" and routed.cells[driver[0]][0].startswith(("BUF", "HB")):
                driver = routed.driver.get(routed.cells[driver[0]][1]["A"])
            if driver and driver[0] != "port" and is_register(routed.cells[driver[0]][0]):
                chain_next[driver[0]] = name

    inserted_after = collections.defaultdict(list)
    for name in added:
        master, connections = new.cells[name]
        kind, clock_net, anchor = clock_choice[name]
        if kind == "gate":
            anchor = new_gates[clock_source(new, connections["CLK"])[1]][2]
            mates = sorted(s for s in gate_sinks(routed, anchor))
            anchor = mates[0] if mates else None
        link = anchor if anchor in chain_next else None
        if link is None:
            root = clock_source(routed, routed.cells[anchor][1]["CLK"], stop_at_gates=False) if anchor else None
            candidates = neighbours(name, lambda n: n in chain_next and
                                    clock_source(routed, routed.cells[n][1]["CLK"], stop_at_gates=False) == root)
            if not candidates:
                raise SystemExit(f"{name}: no scan chain link on its clock")
            link = candidates[0]
        inserted_after[link].append(name)

    # chain lengths: the release's report plus the flops that each chain takes
    lengths = []
    chain_of = {}
    for line in Path(args.scan_report).read_text().splitlines():
        words = line.split()
        if len(words) != 6 or words[0] != "chain":
            raise SystemExit(f"unparsed stitching report line: {line}")
        _, chain, clock, length, first, last = words
        lengths.append([chain, clock, int(length), first, last])
        flop = first
        count = 1
        while flop != last:
            chain_of[flop] = chain
            flop = chain_next.get(flop)
            count += 1
            if flop is None or count > int(length):
                raise SystemExit(f"chain {chain} of the report does not run from {first} to {last}")
        chain_of[last] = chain
    for link, names in inserted_after.items():
        if link not in chain_of:
            raise SystemExit(f"{link} is on no chain of the report")
        for entry in lengths:
            if entry[0] == chain_of[link]:
                entry[2] += len(names)
    Path(args.scan_out).write_text("".join(f"chain {c} {k} {n} {a} {b}\n" for c, k, n, a, b in lengths))

    scan_enable = {}
    for link, names in inserted_after.items():
        previous_output = routed.cells[link][1]["QN"]
        successor = chain_next[link]
        se = routed.cells[link][1]["SE"]
        for name in names:
            master, connections = new.cells[name]
            pins = {"CLK": clock_choice[name][1], "D": resolve(connections["D"]), "SE": se, "SI": previous_output,
                    "QN": flop_output[name]}
            add_cell(args.scan_flop, name, pins, [pins["D"], link])
            scan_enable[name] = se
            previous_output = flop_output[name]
        edits.append(("connect", successor, "SI", previous_output))

    # sweep: routed cells whose outputs no longer reach any load
    loads = collections.defaultdict(set)
    for net, pins in routed.loads.items():
        for instance, pin in pins:
            loads[net].add((instance, pin))
    for kind, instance, pin, net in edits:
        old_net = routed.cells[instance][1].get(pin)
        if old_net:
            loads[old_net].discard((instance, pin))
        loads[net].add((instance, pin))
    for name, (master, pins, _) in new_cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                loads[net].add((name, pin))
    swept = []
    alive = set(routed.cells)
    changed = True
    while changed:
        changed = False
        for name in sorted(alive):
            master, connections = routed.cells[name]
            if is_register(master) or is_macro(master) or is_gate(master) or not connections:
                continue
            outputs = [n for p, n in connections.items() if directions[master].get(p) == "OUTPUT"]
            if outputs and all(not loads[n] for n in outputs):
                alive.discard(name)
                swept.append(name)
                for p, n in connections.items():
                    if directions[master].get(p) != "OUTPUT":
                        loads[n].discard((name, p))
                changed = True

    # Tcl edits
    lines = ["# database edits of the functional ECO, written by scripts/eco_patch.py", ""]
    nets_made = set()
    for name, (master, pins, _) in new_cells.items():
        for net in pins.values():
            if net.startswith(args.prefix) and net not in nets_made:
                nets_made.add(net)
                lines.append(f"eco_net {{{net}}}")
    for name, (master, pins, near) in new_cells.items():
        pin_list = " ".join(f"{p} {{{n}}}" for p, n in sorted(pins.items()))
        near_list = " ".join(f"{{{n}}}" for n in near)
        lines.append(f"eco_cell {master} {{{name}}} {{{pin_list}}} {{{near_list}}}")
    for kind, instance, pin, net in edits:
        lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
    for name in swept:
        lines.append(f"eco_sweep {{{name}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = {
        "registers_added": added,
        "endpoints_reconnected": [f"{i}/{p}" for _, i, p, _ in edits],
        "endpoints_unchanged": unchanged,
        "cells_added": dict(created),
        "cells_added_total": sum(created.values()),
        "cells_swept": len(swept),
        "swept": swept,
        "clocks": {n: {"kind": c[0], "net": c[1], "beside": c[2]} for n, c in clock_choice.items()},
        "scan": {link: names for link, names in inserted_after.items()},
    }
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"matches: {dict(proofs)}")
    print(f"{len(added)} registers added, {len(edits)} pins reconnected ({unchanged} endpoints read the same net), "
          f"{sum(created.values())} cells added, {len(swept)} cells swept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
