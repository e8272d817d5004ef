#!/usr/bin/env python3
"""SRAM enables sampled at every core clock edge of a dumped window: none in idle macros, and their share at full load."""
import argparse
import re
import sys
from collections import defaultdict

ENABLES = ("ce_in", "ren_in", "wen_in")
WRITE_SELECT = "we_in"
EVENTS = ("walk_valid", "smp_valid", "mem_req_valid", "mem_rsp_valid", "walk_enable")
MACRO_CELL = re.compile(r"^\s*(fakeram\w+|fakeregfile\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
MACRO_PIN = re.compile(r"\.(ce_in|ren_in|wen_in|we_in)\s*\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"\d*'[bh][01]+")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def netlist_pins(path):
    """Macro instances of a netlist and the nets on their enable and write-select pins."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = {}
    for match in MACRO_CELL.finditer(text):
        instance = match.group(2).lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in MACRO_PIN.findall(match.group(3))}
        if not any(pin in pins for pin in ENABLES):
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


def bench_figure(log, name):
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    figures = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
    if not figures:
        fail(f"{log} prints no FIGURE {name}")
    return int(figures[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True, choices=["idle", "one_walker", "full_load"])
    parser.add_argument("--log", help="run log of the one-walker window, for its FIGURE lines")
    parser.add_argument("--root", default="power_window.bench.dut")
    parser.add_argument("--netlist", action="append", default=[], metavar="top|partition=FILE",
                        help="netlists whose macro pins are found by net name")
    parser.add_argument("--macros", type=int, default=19)
    parser.add_argument("--walkers", type=int, default=4)
    parser.add_argument("--guard", type=int, default=4,
                        help="cycles after a walker's last port event that still count as busy")
    parser.add_argument("--sweep", type=int, default=160,
                        help="cycles after walk_enable changes that count as busy")
    parser.add_argument("--min-share-pct", type=float, default=90.0,
                        help="least share of edges on which each walker SRAM is enabled at full load")
    parser.add_argument("--rate-tolerance-pct", type=float, default=2.0,
                        help="agreement of the dump's step rate with the testbench counters")
    options = parser.parse_args()

    try:
        stream = open(options.vcd)
    except OSError as error:
        fail(f"cannot read {options.vcd}: {error}")
    variables = read_header(stream, options.root)
    if "" not in variables or "core_clk" not in variables[""]:
        fail(f"{options.vcd} has no {options.root}.core_clk")

    # enable and write-select signals of every macro: (owner, macro, pin) -> id
    signals = {}
    for path, names in variables.items():
        if path and any(pin in names for pin in ENABLES):
            for pin in ENABLES + (WRITE_SELECT,):
                if pin in names:
                    signals[(walker_of(path), path, pin)] = names[pin]
    constants = {}
    if not signals:
        for entry in options.netlist:
            level, _, path = entry.partition("=")
            scopes = [""] if level == "top" else [f"u_walker{k}" for k in range(options.walkers)]
            for instance, pins in netlist_pins(path).items():
                for scope in scopes:
                    for pin, net in pins.items():
                        key = (walker_of(scope), f"{scope}.{instance}".lstrip("."), pin)
                        if CONSTANT.fullmatch(net):
                            constants[key] = net
                        elif net in variables.get(scope, {}):
                            signals[key] = variables[scope][net]
                        else:
                            fail(f"{key[1]}/{pin} is on net {net}, which the dump of {scope or 'the top'} lacks")
    macros = {key[1] for key in list(signals) + list(constants)}
    if len(macros) != options.macros:
        fail(f"found {len(macros)} macros in the dump, expected {options.macros}")
    for key, net in constants.items():
        if key[2] in ENABLES and "1" in net.split("'")[-1][1:]:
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
            fail("the one-walker window needs --log for its FIGURE lines")
        busy_walker = bench_figure(options.log, "one_walker_index")
        bench_rate = bench_figure(options.log, "one_walker_busy_steps_per_kcycle")

    # values sampled just before each rising core clock edge
    clock = variables[""]["core_clk"]
    watched = set(signals.values()) | set(events.values())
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
    edges = len(samples)

    # accesses of each macro on each edge
    # A 64x256 or 64x28 SRAM reads when ce_in is high and we_in low, a register file on ren_in.
    by_macro = defaultdict(dict)
    for key, identifier in signals.items():
        by_macro[(key[0], key[1])][key[2]] = identifier
    for key, net in constants.items():
        by_macro[(key[0], key[1])][key[2]] = "=" + ("1" if "1" in net.split("'")[-1][1:] else "0")

    def level(sample, identifier):
        return identifier[1] if identifier.startswith("=") else sample[identifier]
    order = sorted(by_macro, key=lambda item: (item[0] is not None, item[0] or 0, item[1]))

    def enabled(pins, sample):
        return any(level(sample, pins[pin]) == "1" for pin in ENABLES if pin in pins)

    def unknown(pins, sample):
        return any(level(sample, pins[pin]) not in ("0", "1") for pin in ENABLES if pin in pins)

    def reading(pins, sample):
        if "ren_in" in pins:
            return level(sample, pins["ren_in"]) == "1"
        if "ce_in" in pins and WRITE_SELECT in pins:
            return level(sample, pins["ce_in"]) == "1" and level(sample, pins[WRITE_SELECT]) == "0"
        return False

    def label(owner):
        return "top" if owner is None else f"walker {owner}"

    # share of enabled edges at full load
    if options.window == "full_load":
        failed = False
        lowest = None
        walker_macros = 0
        for owner, macro in order:
            pins = by_macro[(owner, macro)]
            high = sum(enabled(pins, sample) for sample in samples)
            reads = sum(reading(pins, sample) for sample in samples)
            unset = sum(unknown(pins, sample) for sample in samples)
            share = 100.0 * high / edges
            text = (f"{label(owner)} {macro}: enabled on {high} of {edges} edges ({share:.1f}%), "
                    f"{reads} reads, {unset} unknown")
            if owner is None:
                print(f"INFO  {text}")
                continue
            walker_macros += 1
            verdict = "PASS" if share >= options.min_share_pct and unset == 0 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {text}, least {options.min_share_pct:g}%")
            if lowest is None or share < lowest[0]:
                lowest = (share, macro)
        if walker_macros != options.macros - 3:
            fail(f"found {walker_macros} walker macros, expected {options.macros - 3}")
        print(f"{'FAIL' if failed else 'PASS'}  SRAM enables at full load, {walker_macros} walker macros over {edges} edges, "
              f"lowest {lowest[0]:.1f}% ({lowest[1]}), least {options.min_share_pct:g}%")
        sys.exit(1 if failed else 0)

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

    # idle macros
    failed = False
    judged = 0
    per_walker = defaultdict(lambda: [0, 0, 0, 0])
    for owner, macro in order:
        pins = by_macro[(owner, macro)]
        if options.window == "idle":
            cycles = range(edges)
        elif owner is None or owner == busy_walker:
            high = sum(enabled(pins, sample) for sample in samples)
            print(f"INFO  {label(owner)} {macro}: busy in this window, enables high on {high} of {edges} edges")
            continue
        else:
            cycles = [c for c in range(edges) if not busy[owner][c]]
        high = [c for c in cycles if enabled(pins, samples[c])]
        unset = [c for c in cycles if unknown(pins, samples[c])]
        judged += len(cycles)
        verdict = "PASS" if not high and not unset else "FAIL"
        failed |= verdict == "FAIL"
        detail = f", first at edge {(high or unset)[0]}" if high or unset else ""
        print(f"{verdict}  {label(owner)} {macro}: {len(high)} enable-high and {len(unset)} unknown edges "
              f"in {len(cycles)} idle edges of {edges}{detail}")
        counts = per_walker[owner]
        counts[0] += 1
        counts[1] += len(high)
        counts[2] += len(unset)
        counts[3] = len(cycles)
    if judged == 0:
        fail(f"no idle edge to judge in the {options.window} window")

    if options.window == "idle":
        print(f"{'FAIL' if failed else 'PASS'}  SRAM enables in idle macros, idle window, {len(order)} macros, {edges} edges")
        sys.exit(1 if failed else 0)

    # the three idle walkers of the one-walker window, each on its own
    for owner in sorted(per_walker):
        count, high, unset, cycles = per_walker[owner]
        verdict = "PASS" if high == 0 and unset == 0 else "FAIL"
        print(f"{verdict}  one-walker window, idle walker {owner}: {count} macros, {high} enable-high and {unset} unknown "
              f"edges in {cycles} idle edges of {edges}")

    # step rate of the busy walker, from the reads of its first data SRAM
    # Every step, an LF step or the last one at a marked row, reads its bucket once from the cache.
    rates = {}
    for owner, macro in order:
        if owner is not None and macro.endswith("u_data0.u_macro"):
            rates[owner] = 1000.0 * sum(reading(by_macro[(owner, macro)], sample) for sample in samples) / edges
    if busy_walker not in rates:
        fail(f"the dump holds no data SRAM of the busy walker {busy_walker}")
    context = [macro for owner, macro in order if owner == busy_walker and macro.endswith("u_context.u_macro")]
    if context:
        context_rate = 1000.0 * sum(reading(by_macro[(busy_walker, context[0])], sample) for sample in samples) / edges
        print(f"INFO  walker {busy_walker} context reads {context_rate:.0f} per 1,000 cycles")
    rate = rates[busy_walker]
    others = max(value for owner, value in rates.items() if owner != busy_walker)
    agree = abs(rate - bench_rate) <= options.rate_tolerance_pct / 100.0 * bench_rate
    alone = others * 10 <= rate
    verdict = "PASS" if agree and alone and rate > 0 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}  busy walker {busy_walker} step rate {rate:.0f} per 1,000 cycles from its bucket reads, "
          f"testbench counters {bench_rate} (within {options.rate_tolerance_pct:g}%), "
          f"other walkers at most {others:.0f} (a tenth or less)")
    print(f"{'FAIL' if failed else 'PASS'}  SRAM enables in idle macros, one_walker window, {edges} edges, walker {busy_walker} busy")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
