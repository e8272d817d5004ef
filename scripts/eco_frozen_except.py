#!/usr/bin/env python3
"""Writes, or checks, the [frozen] except list of an ECO sign-off configuration: the cells that the patch swept and the released cells that timing repair moved."""

import argparse
import json
import re
import sys
from pathlib import Path

BEGIN = "# swept and moved cells, written by scripts/eco_frozen_except.py from the ECO's reports"
END = "# end of swept and moved cells"


def block(names, indent="  "):
    lines = [BEGIN]
    row = []
    for name in names:
        row.append(json.dumps(name))
        if len(row) == 8:
            lines.append(indent + ", ".join(row) + ",")
            row = []
    if row:
        lines.append(indent + ", ".join(row) + ",")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="edits.json of scripts/eco_patch.py")
    parser.add_argument("--changed", required=True, help="the ECO stage's list of released cells that it sized or moved")
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the list instead of checking it")
    args = parser.parse_args()

    swept = json.loads(Path(args.report).read_text())["swept"]
    moved = [line.split()[1] for line in Path(args.changed).read_text().splitlines() if line.startswith("moved ")]
    swept = sorted(set(swept) | set(moved))
    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        print(f"{args.config}: no list of swept and moved cells between its markers")
        return 1
    wanted = pattern.sub(lambda m: block(swept), text, count=1)
    if args.write:
        Path(args.config).write_text(wanted)
        print(f"{args.config}: {len(swept)} swept and moved cells listed")
        return 0
    if wanted != text:
        print(f"{args.config}: the list of swept and moved cells differs from the ECO's {len(swept)}; run with --write")
        return 1
    print(f"{args.config}: the {len(swept)} swept and moved cells are listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
