#!/usr/bin/env python3
"""Cut a VCD that starts at a window's start down to the window, ending it at the window's end."""
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: vcd_window.py FULL.vcd FROM_NS TO_NS OUT.vcd")
    source, from_ns, to_ns, target = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    try:
        reader = open(source)
    except OSError as error:
        fail(f"cannot read {source}: {error}")

    with reader, open(target, "w") as writer:
        # header, with the time unit
        header = []
        for line in reader:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{source} has no $enddefinitions")
        text = " ".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            fail(f"{source} has no readable $timescale")
        unit_ns = int(match.group(1)) * UNITS[match.group(2)]
        start = round(from_ns / unit_ns)
        end = round(to_ns / unit_ns)
        writer.writelines(header)

        # changes up to the end of the window
        first = None
        last = None
        for line in reader:
            if line.startswith("#"):
                time = int(line[1:])
                if first is None:
                    first = time
                    if abs(first - start) > 1:
                        fail(f"{source} starts at {first * unit_ns} ns, not at the window's {from_ns} ns")
                if time >= end:
                    last = time
                    break
            writer.write(line)
        if first is None or last is None:
            fail(f"{source} ends before the window's end at {to_ns} ns")
        writer.write(f"#{end}\n")
    print(f"INFO  {target}: {from_ns} to {to_ns} ns")


if __name__ == "__main__":
    main()
