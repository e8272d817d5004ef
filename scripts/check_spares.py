#!/usr/bin/env python3
"""Checks the spare cells of a level against its final DEF and netlist."""
import argparse
import re
import sys

PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LISTED = 20


class Fault(Exception):
    pass


def read_lefs(paths):
    """Class and pin directions of every macro: {name: (class, {pin: direction})}."""
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Fault(f"cannot read LEF {path}: {error.strerror}")
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = ["", {}]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master][0] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[master][1][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                masters[master][1][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[master][1][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not masters:
        raise Fault("the LEF files hold no macros")
    return masters


def read_def(path):
    """Units, components {name: (master, status, x, y)} and nets {name: [(component, pin)]}."""
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"cannot read DEF {path}: {error.strerror}")
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    net = None
    collecting = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise Fault(f"{path}:{number}: unterminated component statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise Fault(f"{path}:{number}: cannot parse component '{' '.join(statement)}'")
                status, x, y = "UNPLACED", None, None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        status = word
                        try:
                            x, y = int(statement[index + 2]), int(statement[index + 3])
                        except (IndexError, ValueError):
                            raise Fault(f"{path}:{number}: cannot parse the location of {statement[1]}")
                components[statement[1]] = (statement[2], status, x, y)
                statement = []
            elif section == "NETS":
                if words[0] == "-":
                    if len(words) < 2:
                        raise Fault(f"{path}:{number}: cannot parse net '{line.strip()}'")
                    net = words[1]
                    nets[net] = []
                    collecting = True
                    text = " ".join(words[2:])
                elif collecting:
                    text = line
                else:
                    continue
                if net is None:
                    raise Fault(f"{path}:{number}: connection outside a net")
                ends = [position for position in (text.find("+"), text.find(";")) if position >= 0]
                if ends:
                    text = text[:min(ends)]
                    collecting = False
                nets[net].extend(PIN_PAIR.findall(text))
    if units is None:
        raise Fault(f"{path} has no UNITS DISTANCE MICRONS line")
    if section is not None:
        raise Fault(f"{path} ends inside its {section} section")
    if not components:
        raise Fault(f"{path} has no components")
    return units, components, nets


def read_netlist(path):
    """Instances {name: master} and nets {name: [(instance, pin)]}; ports and assigns as PIN terminals."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instances = {}
    nets = {}
    ports = set()
    keywords = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*((?:\\\S+)|[^()\s]*)\s*\)")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in keywords:
            if words[0] in ("input", "output", "inout", "assign"):
                body = statement.split(None, 1)[1] if len(words) > 1 else ""
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", re.sub(r"\[[^\]]*\]", " ", body)):
                    ports.add(name)
            continue
        match = instance.match(statement)
        if not match:
            raise Fault(f"{path}: cannot parse statement '{' '.join(words)[:80]}'")
        master, name, pins = match.group(1), match.group(2), match.group(3)
        instances[name] = master
        for pin, net in connection.findall(pins):
            if net:
                nets.setdefault(net, []).append((name, pin))
    if not instances:
        raise Fault(f"{path} has no instances")
    for net, terminals in nets.items():
        if re.sub(r"\[\d+\]$", "", net) in ports:
            terminals.append(("PIN", "port"))
    return instances, nets


def read_report(path):
    """Spares as (name, master, unit, x, y) in microns."""
    spares = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read spare report {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 5 or not words[0].startswith("spare_"):
                raise ValueError
            spares.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
        except ValueError:
            raise Fault(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not spares:
        raise Fault(f"{path} lists no spares")
    return spares


def connections(nets):
    """Net of each (instance, pin)."""
    found = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            found[terminal] = net
    return found


def tie_nets(nets, masters_of, lefs):
    """Nets driven by the output of a tie cell and by nothing else."""
    tied = set()
    for net, terminals in nets.items():
        drivers = []
        for instance, pin in terminals:
            if instance == "PIN":
                drivers.append("port")
                continue
            master = masters_of.get(instance)
            if master in lefs and lefs[master][1].get(pin) == "OUTPUT":
                drivers.append(lefs[master][0])
        if len(drivers) == 1 and drivers[0] in ("CORE TIELOW", "CORE TIEHIGH"):
            tied.add(net)
    return tied


def check_connections(source, spares, masters_of, nets, lefs):
    """Faults of the spares' inputs and outputs in one view of the design."""
    faults = []
    net_of = connections(nets)
    tied = tie_nets(nets, masters_of, lefs)
    for name, master, *_ in spares:
        if name not in masters_of:
            continue
        pins = lefs[master][1]
        for pin, direction in sorted(pins.items()):
            net = net_of.get((name, pin))
            if direction == "INPUT" and net not in tied:
                faults.append(f"{source}: {name}/{pin} is {'open' if net is None else 'on ' + net + ', not a tie net'}")
            if direction == "OUTPUT" and net is not None and lefs[master][0] not in ("CORE TIELOW", "CORE TIEHIGH"):
                loads = [terminal for terminal in nets[net] if terminal != (name, pin)]
                if loads:
                    faults.append(f"{source}: {name}/{pin} drives {len(loads)} pins on {net}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Checks spare cells in a level's final layout.")
    parser.add_argument("--report", required=True, help="spare report: name master unit x_um y_um")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", help="final Verilog netlist of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with every master of the DEF")
    parser.add_argument("--min-percent", type=float, default=0.8)
    parser.add_argument("--max-percent", type=float, default=1.5)
    parser.add_argument("--max-shift", type=float, default=10.0, help="largest move from the report, in um")
    arguments = parser.parse_args()

    results = []

    def judge(faults, passed):
        for fault in faults[:LISTED]:
            results.append(f"FAIL  {fault}")
        if len(faults) > LISTED:
            results.append(f"FAIL  ... and {len(faults) - LISTED} more")
        if not faults:
            results.append(f"PASS  {passed}")

    try:
        lefs = read_lefs(arguments.lef)
        spares = read_report(arguments.report)
        units, components, nets = read_def(arguments.def_file)
        netlist = read_netlist(arguments.netlist) if arguments.netlist else None
    except Fault as fault:
        print(f"FAIL  {fault}")
        return 1

    unknown = sorted({master for master, *_ in components.values()} - set(lefs))
    if unknown:
        print(f"FAIL  masters of the DEF missing from the LEF files: {' '.join(unknown[:LISTED])}")
        return 1
    unknown = sorted({spare[1] for spare in spares} - set(lefs))
    if unknown:
        print(f"FAIL  masters of the report missing from the LEF files: {' '.join(unknown)}")
        return 1

    # presence, master, placement
    faults = []
    moved = []
    largest = 0.0
    for name, master, unit, x, y in spares:
        if name not in components:
            faults.append(f"{name} ({master}, {unit}) is missing from the DEF")
            continue
        found, status, left, bottom = components[name]
        if found != master:
            faults.append(f"{name} is {found} in the DEF, {master} in the report")
        if status not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {status}")
            continue
        shift = abs(left / units - x) + abs(bottom / units - y)
        largest = max(largest, shift)
        if shift > arguments.max_shift:
            moved.append(f"{name} lies {shift:.2f} um from its reported place, more than {arguments.max_shift} um")
    judge(faults, f"presence: all {len(spares)} spare and tie cells of the report are placed in the DEF")
    judge(moved, f"places: largest shift from the report {largest:.2f} um, within {arguments.max_shift} um")

    listed = {spare[0] for spare in spares}
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in listed)
    judge([f"{name} is in the DEF but not in the report" for name in unlisted],
          "report: every spare_ cell of the DEF is listed")

    # connections in the DEF and the netlist
    masters_of = {name: component[0] for name, component in components.items()}
    judge(check_connections("DEF", spares, masters_of, nets, lefs),
          "DEF: every spare input on a tie net, no spare output with a load")
    if netlist:
        instances, netlist_nets = netlist
        faults = [f"netlist: {name} is missing" for name, *_ in spares if name not in instances]
        faults += [f"netlist: {name} is {instances[name]}, {master} in the report"
                   for name, master, *_ in spares if name in instances and instances[name] != master]
        faults += check_connections("netlist", spares, instances, netlist_nets, lefs)
        judge(faults, "netlist: every spare present, inputs on tie nets, no output with a load")

    # count against standard cells, fill, decap and tap cells aside
    standard = sum(1 for master, *_ in components.values()
                   if lefs[master][0].startswith("CORE") and lefs[master][0] not in ("CORE SPACER", "CORE WELLTAP"))
    gates = sum(1 for spare in spares if lefs[spare[1]][0] not in ("CORE TIELOW", "CORE TIEHIGH"))
    percent = 100.0 * gates / standard if standard else 0.0
    figure = (f"{gates} spare gates are {percent:.2f}% of the DEF's {standard} standard cells "
              f"(fill, decap and tap cells not counted)")
    if arguments.min_percent <= percent <= arguments.max_percent:
        results.append(f"PASS  count: {figure}, within {arguments.min_percent}% to {arguments.max_percent}%")
    else:
        results.append(f"FAIL  count: {figure}, outside {arguments.min_percent}% to {arguments.max_percent}%")

    for line in results:
        print(line)
    return 1 if any(line.startswith("FAIL") for line in results) else 0


if __name__ == "__main__":
    sys.exit(main())
