#!/usr/bin/env python3
"""Static drop of both levels added per supply net, against the whole limit."""
import argparse
import re
import sys

DROP = re.compile(r"^(?:PASS|FAIL|INFO)  (\S+) (\S+) at ([0-9.]+)x: worst static drop ([0-9.]+) mV")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs="+", required=True, help="the maps' reports, one a level")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, required=True, help="full-load power multiple that is judged")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, required=True)
    options = parser.parse_args()

    # worst drop of each level, net and scale
    drops = {}
    levels = []
    for path in options.report:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = False
        for line in lines:
            match = DROP.match(line)
            if match:
                level, net, scale, millivolts = match.groups()
                drops[(level, net, float(scale))] = float(millivolts)
                if level not in levels:
                    levels.append(level)
                found = True
        if not found:
            fail(f"{path} holds no drop figure")

    failed = False
    for net in options.nets:
        for scale in sorted({1.0, options.scale}):
            missing = [level for level in levels if (level, net, scale) not in drops]
            if missing:
                fail(f"no {net} drop at {scale:g}x for {', '.join(missing)}")
            total = sum(drops[(level, net, scale)] for level in levels)
            percent = 100.0 * total / 1e3 / options.supply
            parts = " + ".join(f"{level} {drops[(level, net, scale)]:.2f}" for level in levels)
            if scale != options.scale:
                print(f"INFO  {net} at {scale:g}x: both levels {total:.2f} mV ({percent:.2f}%), {parts} mV")
                continue
            verdict = "PASS" if percent <= options.limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {net} at {scale:g}x: both levels {total:.2f} mV ({percent:.2f}%), {parts} mV, limit {options.limit_pct:g}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
