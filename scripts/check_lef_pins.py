#!/usr/bin/env python3
"""Pins and size of a block's LEF against a reference LEF of the same block."""
import argparse
import sys


class LefError(Exception):
    pass


def statements(path):
    # LEF statements end at ';', except the few keywords that open or close a section
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            for part in line.split(";"):
                words = part.split()
                if words:
                    yield number, words


def read_lef(path, macro_name):
    dbu = 1000
    size = None
    pins = {}
    macro_seen = False
    pin = None
    layer = None
    section = None
    for number, words in statements(path):
        keyword = words[0]
        where = f"{path} line {number}"
        if section == "units":
            if keyword == "DATABASE" and len(words) == 3:
                dbu = int(words[2])
            elif words == ["END", "UNITS"]:
                section = None
            continue
        if section == "obs":
            if keyword == "END" and len(words) == 1:
                section = "macro"
            continue
        if pin is not None:
            if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pins[pin][keyword.lower()] = words[1]
            elif keyword == "PORT" and len(words) == 1:
                layer = None
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                numbers = words[1:]
                if numbers[:1] == ["MASK"]:
                    numbers = numbers[2:]
                try:
                    points = tuple(round(float(value) * dbu) for value in numbers)
                except ValueError:
                    raise LefError(f"{where}: unparsed shape of pin {pin}: {' '.join(words)}")
                if layer is None or len(points) < 4 or len(points) % 2 or (keyword == "RECT" and len(points) != 4):
                    raise LefError(f"{where}: unparsed shape of pin {pin}: {' '.join(words)}")
                pins[pin]["shapes"].append((layer, keyword) + points)
            elif keyword.startswith("ANTENNA"):
                pass
            elif keyword == "END" and len(words) == 1:
                layer = None
            elif keyword == "END" and words[1:] == [pin]:
                if not pins[pin]["shapes"]:
                    raise LefError(f"{where}: pin {pin} has no shape")
                pins[pin]["shapes"].sort()
                pin = None
            else:
                raise LefError(f"{where}: unparsed line in pin {pin}: {' '.join(words)}")
            continue
        if keyword == "UNITS":
            section = "units"
        elif keyword == "MACRO" and len(words) == 2:
            if words[1] != macro_name or macro_seen:
                raise LefError(f"{where}: macro {words[1]}, where the file should hold {macro_name} alone")
            macro_seen = True
            section = "macro"
        elif section == "macro":
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{where}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": None, "shape": None, "shapes": []}
            elif keyword == "OBS" and len(words) == 1:
                section = "obs"
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif words == ["END", macro_name]:
                section = None
            else:
                raise LefError(f"{where}: unparsed line in macro {macro_name}: {' '.join(words)}")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "PROPERTYDEFINITIONS"):
            pass
        elif words == ["END", "LIBRARY"]:
            pass
        else:
            raise LefError(f"{where}: unparsed line: {' '.join(words)}")
    if pin is not None:
        raise LefError(f"{path}: pin {pin} has no END")
    if not macro_seen:
        raise LefError(f"{path}: no macro {macro_name}")
    if size is None:
        raise LefError(f"{path}: macro {macro_name} has no SIZE")
    if not pins:
        raise LefError(f"{path}: macro {macro_name} has no pin")
    return dbu, size, pins


def read_reasons(path):
    reasons = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise LefError(f"{path} line {number}: a pin without a reason: {line}")
            if fields[0] in reasons:
                raise LefError(f"{path} line {number}: pin {fields[0]} given twice")
            reasons[fields[0]] = fields[1]
    return reasons


def describe(shapes, dbu):
    # one shape as its layer and centre, more as a count
    if len(shapes) == 1:
        layer, kind, *points = shapes[0]
        xs, ys = points[0::2], points[1::2]
        return f"{layer} ({(min(xs) + max(xs)) / 2 / dbu:g}, {(min(ys) + max(ys)) / 2 / dbu:g})"
    return f"{len(shapes)} shapes on {', '.join(sorted({shape[0] for shape in shapes}))}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF that the pins are held to")
    parser.add_argument("--lef", required=True, help="LEF under check")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reasons", required=True, help="lines 'PIN reason', one for each pin that may move")
    options = parser.parse_args()

    try:
        reference_dbu, reference_size, reference = read_lef(options.reference, options.macro)
        dbu, size, pins = read_lef(options.lef, options.macro)
        reasons = read_reasons(options.reasons)
    except (OSError, LefError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if dbu != reference_dbu:
        print(f"FAIL  database units {dbu} in {options.lef}, {reference_dbu} in {options.reference}")
        return 1

    size_failed = False
    size_text = f"{size[0] / dbu:g} by {size[1] / dbu:g} um"
    if size == reference_size:
        print(f"PASS  {options.macro} size {size_text}, as in the reference")
    else:
        print(f"FAIL  {options.macro} size {size_text}, reference {reference_size[0] / dbu:g} by {reference_size[1] / dbu:g} um")
        size_failed = True

    failed = False

    for name in sorted(set(reference) - set(pins)):
        print(f"FAIL  pin {name} removed, was {describe(reference[name]['shapes'], dbu)}")
        failed = True
    for name in sorted(set(pins) - set(reference)):
        print(f"FAIL  pin {name} added at {describe(pins[name]['shapes'], dbu)}")
        failed = True

    moved = 0
    for name in sorted(set(pins) & set(reference)):
        old, new = reference[name], pins[name]
        for field in ("direction", "use", "shape"):
            if old[field] != new[field]:
                print(f"FAIL  pin {name} {field} {new[field]}, reference {old[field]}")
                failed = True
        if old["shapes"] == new["shapes"]:
            continue
        moved += 1
        if len(old["shapes"]) == 1 and len(new["shapes"]) == 1:
            where = f"from {describe(old['shapes'], dbu)} to {describe(new['shapes'], dbu)}"
        else:
            changed = len(set(old["shapes"]) - set(new["shapes"]))
            where = f"in {changed} of its {describe(old['shapes'], dbu)}, now {describe(new['shapes'], dbu)}"
        if name in reasons:
            print(f"PASS  pin {name} moved {where}: {reasons[name]}")
        else:
            print(f"FAIL  pin {name} moved {where}, with no reason in {options.reasons}")
            failed = True

    # a reason for a pin that stayed is a stale or misspelt line
    for name in sorted(reasons):
        if name not in pins or name not in reference or pins[name]["shapes"] == reference[name]["shapes"]:
            print(f"FAIL  {options.reasons} gives a reason for {name}, which has not moved")
            failed = True

    common = len(set(pins) & set(reference))
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  {options.macro} pins: {len(pins)} against {len(reference)} in the reference, "
          f"{common} in both, {moved} moved, {len(set(pins) - set(reference))} added, {len(set(reference) - set(pins))} removed")
    return 1 if failed or size_failed else 0


if __name__ == "__main__":
    sys.exit(main())
