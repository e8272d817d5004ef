#!/usr/bin/env python3
"""SRAM enables of idle macros, sampled at every core clock edge of a dumped window."""
import argparse
import re
import sys
from collections import defaultdict

ENABLES = ("ce_in", "ren_in", "wen_in")
EVENTS = ("walk_valid", "smp_valid", "mem_req_valid", "mem_rsp_valid", "walk_enable")
MACRO_CELL = re.compile(r"^\s*(fakeram\w+|fakeregfile\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
ENABLE_PIN = re.compile(r"\.(ce_in|ren_in|wen_in)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def netlist_enables(path):
    """Macro instances of a netlist and the nets on their enable pins."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = {}
    for match in MACRO_CELL.finditer(text):
        instance = match.group(2).lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in ENABLE_PIN.findall(match.group(3))}
        if not pins:
            fail(f"{path}: {instance} has no enable pin connected")
        macros[instance] = pins
    if not macros:
        fail(f"{path} has no macro instance")
    return macros


def read_header(stream, root):
    """Variables by scope path below ROOT: {path: {name: id}}."""
    scopes = []
    variables = defaultdict(dict)
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            path = ".".join(scopes)
            if path == root or path.startswith(root + "."):
                variables[path[len(root):].lstrip(".")][words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            return variables
    fail("the dump has no $enddefinitions")


def walker_of(path):
    match = re.match(r"u_walker(\d+)(\.|$)", path)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True, choices=["idle", "one_walker"])
    parser.add_argument("--log", help="run log, for FIGURE one_walker_index")
    parser.add_argument("--root", default="power_window.bench.dut")
    parser.add_argument("--netlist", action="append", default=[], metavar="top|partition=FILE",
                        help="netlists whose macro pins are found by net name")
    parser.add_argument("--macros", type=int, default=19)
    parser.add_argument("--walkers", type=int, default=4)
    parser.add_argument("--guard", type=int, default=4,
                        help="cycles after a walker's last port event that still count as busy")
    parser.add_argument("--sweep", type=int, default=160,
                        help="cycles after walk_enable changes that count as busy")
    options = parser.parse_args()

    try:
        stream = open(options.vcd)
    except OSError as error:
        fail(f"cannot read {options.vcd}: {error}")
    variables = read_header(stream, options.root)
    if "" not in variables or "core_clk" not in variables[""]:
        fail(f"{options.vcd} has no {options.root}.core_clk")

    # enable signals of every macro: (owner, macro, pin) -> id
    enables = {}
    for path, names in variables.items():
        if path and any(pin in names for pin in ENABLES):
            for pin in ENABLES:
                if pin in names:
                    enables[(walker_of(path), path, pin)] = names[pin]
    constants = {}
    if not enables:
        for entry in options.netlist:
            level, _, path = entry.partition("=")
            scopes = [""] if level == "top" else [f"u_walker{k}" for k in range(options.walkers)]
            for instance, pins in netlist_enables(path).items():
                for scope in scopes:
                    for pin, net in pins.items():
                        key = (walker_of(scope), f"{scope}.{instance}".lstrip("."), pin)
                        if re.fullmatch(r"\d*'[bh]0+|1'b1|\d*'[bh]1", net):
                            constants[key] = net
                        elif net in variables.get(scope, {}):
                            enables[key] = variables[scope][net]
                        else:
                            fail(f"{key[1]}/{pin} is on net {net}, which the dump of {scope or 'the top'} lacks")
    macros = {key[1] for key in list(enables) + list(constants)}
    if len(macros) != options.macros:
        fail(f"found {len(macros)} macros in the dump, expected {options.macros}")
    for key, net in constants.items():
        if net.endswith("1") and not re.fullmatch(r"\d*'[bh]0+", net):
            fail(f"{key[1]}/{key[2]} is tied high")

    # port events of each walker
    events = {}
    for k in range(options.walkers):
        names = variables.get(f"u_walker{k}", {})
        for event in EVENTS:
            if event not in names:
                fail(f"the dump lacks u_walker{k}.{event}")
            events[(k, event)] = names[event]

    busy_walker = None
    if options.window == "one_walker":
        if not options.log:
            fail("the one-walker window needs --log for FIGURE one_walker_index")
        figures = re.findall(r"^FIGURE one_walker_index (\d+)$", open(options.log).read(), re.M)
        if not figures:
            fail(f"{options.log} prints no FIGURE one_walker_index")
        busy_walker = int(figures[-1])

    # values sampled just before each rising core clock edge
    clock = variables[""]["core_clk"]
    watched = set(enables.values()) | set(events.values())
    value = {identifier: "x" for identifier in watched | {clock}}
    samples = []
    pending = {}
    started = False

    def close_block():
        if value[clock] == "0" and pending.get(clock) == "1":
            samples.append({identifier: value[identifier] for identifier in watched})
        value.update(pending)
        pending.clear()

    for line in stream:
        head = line[:1]
        if head == "#":
            close_block()
            started = True
        elif head in "01xzXZ" and started:
            identifier = line[1:].strip()
            if identifier in value:
                pending[identifier] = head.lower()
        elif head in "bBrR" and started:
            parts = line.split()
            if len(parts) == 2 and parts[1] in value:
                pending[parts[1]] = parts[0][1:].lower()
    close_block()
    stream.close()
    if len(samples) < 10:
        fail(f"only {len(samples)} core clock edges in {options.vcd}")

    # busy cycles of each walker
    # A walk is outstanding from walk_valid to smp_valid, a fill from mem_req_valid to mem_rsp_valid.
    # Counts start at the least value that keeps them from going negative.
    busy = {}
    for k in range(options.walkers):
        walks = [0]
        fills = [0]
        for sample in samples:
            walks.append(walks[-1] + (sample[events[(k, "walk_valid")]] == "1") - (sample[events[(k, "smp_valid")]] == "1"))
            fills.append(fills[-1] + (sample[events[(k, "mem_req_valid")]] == "1") - (sample[events[(k, "mem_rsp_valid")]] == "1"))
        walk_base = -min(walks)
        fill_base = -min(fills)
        flags = []
        last_event = -10 ** 9
        last_enable = -10 ** 9
        previous_enable = None
        for cycle, sample in enumerate(samples):
            if any(sample[events[(k, event)]] == "1" for event in ("walk_valid", "smp_valid", "mem_req_valid", "mem_rsp_valid")):
                last_event = cycle
            enable = sample[events[(k, "walk_enable")]]
            if previous_enable is not None and enable != previous_enable:
                last_enable = cycle
            previous_enable = enable
            flags.append(walks[cycle + 1] + walk_base > 0 or fills[cycle + 1] + fill_base > 0 or walks[cycle] + walk_base > 0
                         or cycle - last_event <= options.guard or cycle - last_enable <= options.sweep)
        busy[k] = flags

    # judgement
    failed = False
    judged = 0
    by_macro = defaultdict(dict)
    for key, identifier in enables.items():
        by_macro[(key[0], key[1])][key[2]] = identifier
    for (owner, macro), pins in sorted(by_macro.items(), key=lambda item: (item[0][0] is not None, item[0][0] or 0, item[0][1])):
        label = "top" if owner is None else f"walker {owner}"
        if options.window == "idle":
            cycles = range(len(samples))
        elif owner is None or owner == busy_walker:
            high = sum(any(samples[c][i] == "1" for i in pins.values()) for c in range(len(samples)))
            print(f"INFO  {label} {macro}: busy in this window, enables high on {high} of {len(samples)} edges")
            continue
        else:
            cycles = [c for c in range(len(samples)) if not busy[owner][c]]
        high = [c for c in cycles if any(samples[c][i] == "1" for i in pins.values())]
        unknown = [c for c in cycles if any(samples[c][i] not in ("0", "1") for i in pins.values())]
        judged += len(cycles)
        verdict = "PASS" if not high and not unknown else "FAIL"
        failed |= verdict == "FAIL"
        detail = f", first at edge {(high or unknown)[0]}" if high or unknown else ""
        print(f"{verdict}  {label} {macro}: {len(high)} enable-high and {len(unknown)} unknown edges "
              f"in {len(cycles)} idle edges of {len(samples)}{detail}")
    if judged == 0:
        fail(f"no idle edge to judge in the {options.window} window")
    print(f"{'FAIL' if failed else 'PASS'}  SRAM enables in idle macros, {options.window} window, {len(samples)} edges"
          + ("" if busy_walker is None else f", walker {busy_walker} busy"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
