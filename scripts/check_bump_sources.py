#!/usr/bin/env python3
"""Checks that the [power] sources of a sign-off configuration are the ones generated from the floorplan."""
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        print("usage: check_bump_sources.py GENERATED.toml CONFIG.toml")
        return 1
    try:
        with open(sys.argv[1], "rb") as handle:
            generated = tomllib.load(handle)
        with open(sys.argv[2], "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1
    wanted = generated.get("sources", {})
    have = config.get("power", {}).get("sources", {})
    if not wanted or set(wanted) != {"VDD", "VSS"}:
        print(f"FAIL  {sys.argv[1]} has no sources for both VDD and VSS")
        return 1
    failed = False
    for net in sorted(wanted):
        if have.get(net) != wanted[net]:
            print(f"FAIL  {net}: {len(have.get(net, []))} feed points in {sys.argv[2]}, "
                  f"{len(wanted[net])} generated from the floorplan")
            failed = True
        else:
            print(f"PASS  {net}: {len(wanted[net])} feed points as generated")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
