#!/usr/bin/env python3
"""Writes the full-load texts in tests/load from the reference model."""

import argparse
import random
import sys
import tempfile
from pathlib import Path

# no bytecode cache next to the sources
sys.dont_write_bytecode = True
import gen_cases  # noqa: E402
import jloc_ref as ref  # noqa: E402

LOAD_DIR = Path(__file__).resolve().parent.parent / "tests" / "load"

TEXTS = 6
TEXT_LENGTH = 4000
SPAN_ROWS = 300

# Work for at least 16,500 cycles at the peak rate of four passes per cycle, so that the bench's
# lead-in of 2,000 cycles and its window of 12,000 end with more rows due than the reorder buffer
# holds.
MIN_PASSES = 66000


def passes(index, start, count):
    return sum(ref.walk(index.buckets, index.dollar_row, row)[2] + 1 for row in range(start, start + count))


def build_text(seed):
    """Odd seeds send the whole index as one interval, even seeds spans of 300 rows at random starts."""
    rng = random.Random(seed)
    index = ref.Index("".join(rng.choice("ACGT") for _ in range(TEXT_LENGTH)))
    intervals = []
    work = 0
    while work < MIN_PASSES:
        if seed % 2:
            start, count = 0, index.rows
        else:
            start, count = rng.randrange(0, index.rows - SPAN_ROWS + 1), SPAN_ROWS
        intervals.append(ref.interval_word(start, count, rng.randrange(1 << 16)))
        work += passes(index, start, count)
    return index, intervals, work


def write_texts(out):
    for seed in range(1, TEXTS + 1):
        name = f"text{seed}"
        index, intervals, work = build_text(seed)
        positions = ref.locate(index.buckets, index.samples, index.dollar_row, index.text_length, intervals)
        gen_cases.check_positions(name, index, intervals, positions)

        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        gen_cases.write_lines(folder / "index.hex", index.buckets, 128)
        gen_cases.write_lines(folder / "samples.hex", index.samples, 16)
        gen_cases.write_lines(folder / "intervals.hex", intervals, 16)
        gen_cases.write_lines(folder / "expect.hex", positions, 16)
        params = [index.text_length, index.dollar_row, len(index.buckets), len(index.samples),
                  len(intervals), len(positions)]
        gen_cases.write_lines(folder / "params.hex", params, 16)
        print(f"{name}: {index.rows} rows, {len(index.buckets)} buckets, {len(intervals)} intervals, "
              f"{len(positions)} positions, {work} passes")


def main():
    parser = argparse.ArgumentParser(description="write the full-load texts")
    parser.add_argument("--out", type=Path, default=LOAD_DIR)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    args = parser.parse_args()

    if not args.check:
        write_texts(args.out)
        return 0

    if not args.out.is_dir():
        print(f"no text folder {args.out}")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        write_texts(Path(scratch))
        differences = gen_cases.compare(Path(scratch), args.out)
    for line in differences:
        print(line)
    print(f"texts {'differ' if differences else 'match'}: {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
