#!/usr/bin/env python3
"""Writes the bench cases in tests/cases from the reference model."""

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

# no bytecode cache next to the sources
sys.dont_write_bytecode = True
import jloc_ref as ref  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_text(seed, length):
    rng = random.Random(seed)
    return "".join(rng.choice("ACGT") for _ in range(length))


def random_interval(rng, rows, count):
    start = rng.randrange(0, rows - count + 1) if count else rng.randrange(0, rows)
    return ref.interval_word(start, count, rng.randrange(1 << 16))


def case_main():
    index = ref.Index(random_text(101, 4095))
    rng = random.Random(102)
    counts = list(range(1, 65))
    rng.shuffle(counts)
    intervals = [random_interval(rng, index.rows, count) for count in counts]

    # whole index but the last row, starting at row 0 so that the modulo subtract is used
    intervals.insert(20, ref.interval_word(0, 4095, rng.randrange(1 << 16)))
    intervals.insert(45, random_interval(rng, index.rows, 0))
    intervals.append(ref.interval_word(index.rows - 1, 1, rng.randrange(1 << 16)))
    return index, intervals


def case_dr1():
    index = ref.Index(random_text(201, 0x223F))
    rng = random.Random(202)
    intervals = []

    # rows 0x1150 and 0x2150 four rows apart, so round robin deals both to one walker
    intervals.append(ref.interval_word(0x1150, 4, 0x1150))
    intervals.append(ref.interval_word(0x2150, 4, 0x2150))
    intervals.append(ref.interval_word(0x1150, 1, 0x0001))
    intervals.append(ref.interval_word(0x2150, 1, 0x0002))

    # single rows of line 5 in buckets 0x05, 0x45 and 0x85, interleaved
    for offset in range(0, 64, 4):
        for base in (0x1140, 0x2140, 0x0140, 0x2141):
            intervals.append(ref.interval_word(base + offset, 1, rng.randrange(1 << 16)))

    # whole line-5 buckets back to back
    for base in (0x1140, 0x2140, 0x0140):
        intervals.append(ref.interval_word(base, 64, rng.randrange(1 << 16)))

    for _ in range(16):
        intervals.append(random_interval(rng, index.rows, rng.randint(1, 64)))
    return index, intervals


CHAIN_POSITION = 1024


def case_chain():
    text = random_text(301, 2047)
    marked = {p for p in range(len(text) + 1) if p % ref.SAMPLE_SPACING == 0} - {CHAIN_POSITION}
    index = ref.Index(text, marked_positions=marked)
    rng = random.Random(302)
    error_rows = sorted(row for row in range(index.rows)
                        if CHAIN_POSITION <= index.sa[row] < CHAIN_POSITION + ref.SAMPLE_SPACING)
    assert len(error_rows) == 32

    intervals = [random_interval(rng, index.rows, rng.randint(8, 32)) for _ in range(6)]

    # every error row back to back, then each behind an ordinary row
    intervals += [ref.interval_word(row, 1, 0xE000 + k) for k, row in enumerate(error_rows)]
    for k, row in enumerate(error_rows):
        intervals.append(random_interval(rng, index.rows, 1))
        intervals.append(ref.interval_word(row, 1, 0xE100 + k))

    # error rows among their neighbours
    for row in error_rows[::4]:
        start = max(0, row - 2)
        intervals.append(ref.interval_word(start, min(5, index.rows - start), rng.randrange(1 << 16)))
    intervals += [random_interval(rng, index.rows, rng.randint(1, 64)) for _ in range(8)]
    return index, intervals


def case_twoidx():
    index = ref.Index(random_text(401, 3071), spacing=16)
    rng = random.Random(402)
    intervals = [random_interval(rng, index.rows, rng.randint(1, 64)) for _ in range(40)]
    intervals.insert(10, random_interval(rng, index.rows, 0))
    return index, intervals


def case_short():
    index = ref.Index(random_text(501, 1023), spacing=1)
    rng = random.Random(502)
    intervals = [ref.interval_word(0, 64, 0x5000)]
    intervals += [random_interval(rng, index.rows, rng.randint(1, 64)) for _ in range(30)]
    return index, intervals


CASES = {
    "main": case_main,
    "dr1": case_dr1,
    "chain": case_chain,
    "twoidx": case_twoidx,
    "short": case_short,
}


def check_positions(name, index, intervals, positions):
    """Holds the bucket walk to the suffix array, outside the planted chain."""
    k = 0
    for word in intervals:
        start, count, qtag = ref.split_interval(word)
        for row in range(start, start + count):
            error = positions[k] >> ref.POS_ERROR_BIT
            in_chain = name == "chain" and CHAIN_POSITION <= index.sa[row] < CHAIN_POSITION + 32
            expected = ref.position_word(in_chain, index.sa[row] % index.text_length, qtag)
            if positions[k] != expected:
                raise AssertionError(f"{name}: row {row} gives {positions[k]:016x}, suffix array {expected:016x}")
            k += 1


def write_lines(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_cases(out):
    for name, build in CASES.items():
        index, intervals = build()
        positions = ref.locate(index.buckets, index.samples, index.dollar_row, index.text_length, intervals)
        check_positions(name, index, intervals, positions)

        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        write_lines(folder / "index.hex", index.buckets, 128)
        write_lines(folder / "samples.hex", index.samples, 16)
        write_lines(folder / "intervals.hex", intervals, 16)
        write_lines(folder / "expect.hex", positions, 16)
        params = [index.text_length, index.dollar_row, len(index.buckets), len(index.samples),
                  len(intervals), len(positions)]
        write_lines(folder / "params.hex", params, 16)
        print(f"{name}: {index.rows} rows, {len(index.buckets)} buckets, {len(index.samples)} samples, "
              f"{len(intervals)} intervals, {len(positions)} positions, "
              f"{sum(p >> 63 for p in positions)} errors")


def compare(fresh, committed):
    differences = []
    names = sorted({p.name for p in fresh.iterdir()} | {p.name for p in committed.iterdir() if p.is_dir()})
    for name in names:
        new, old = fresh / name, committed / name
        if not new.is_dir() or not old.is_dir():
            differences.append(f"{name}: case folder missing on one side")
            continue
        files = sorted({p.name for p in new.iterdir()} | {p.name for p in old.iterdir()})
        for file in files:
            if not (new / file).is_file() or not (old / file).is_file():
                differences.append(f"{name}/{file}: missing on one side")
            elif not filecmp.cmp(new / file, old / file, shallow=False):
                differences.append(f"{name}/{file}: differs")
    return differences


def main():
    parser = argparse.ArgumentParser(description="write the bench cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    args = parser.parse_args()

    if not args.check:
        write_cases(args.out)
        return 0

    if not args.out.is_dir():
        print(f"no case folder {args.out}")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(Path(scratch))
        differences = compare(Path(scratch), args.out)
    for line in differences:
        print(line)
    print(f"cases {'differ' if differences else 'match'}: {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
