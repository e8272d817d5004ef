#!/usr/bin/env python3
"""Reference model of the Jabbah-LOC locate engine: FM-index buckets, LF walks and positions."""

import argparse
import random
import sys
from pathlib import Path

ROWS_PER_BUCKET = 64
MAX_STEPS = 31
SAMPLE_SPACING = 32
MASK64 = (1 << 64) - 1
MASK40 = (1 << 40) - 1
MASK35 = (1 << 35) - 1
QTAG_MASK = (1 << 16) - 1

SYMBOL_CODE = {"A": 0, "C": 1, "G": 2, "T": 3}
SORT_CODE = {"$": 0, "A": 1, "C": 2, "G": 3, "T": 4}

# bucket fields
SYMBOLS_LSB = 0
MARKERS_LSB = 128
RANK_LSB = 192
COUNTS_LSB = 256
COUNT_WIDTH = 40

# interval and position fields
IVL_COUNT_LSB = 35
IVL_QTAG_LSB = 47
POS_QTAG_LSB = 35
POS_ERROR_BIT = 63


def suffix_array(text):
    codes = [SORT_CODE[ch] for ch in text]
    size = len(codes)
    rank = codes[:]
    order = list(range(size))
    width = 1
    while True:
        def key(i):
            return (rank[i], rank[i + width] if i + width < size else -1)
        order.sort(key=key)
        new_rank = [0] * size
        for j in range(1, size):
            new_rank[order[j]] = new_rank[order[j - 1]] + (key(order[j]) != key(order[j - 1]))
        rank = new_rank
        if rank[order[-1]] == size - 1:
            return order
        width *= 2


class Index:
    """FM-index of text + '$' with the bucket words that the walker reads."""

    def __init__(self, text, marked_positions=None, spacing=SAMPLE_SPACING):
        if any(ch not in SYMBOL_CODE for ch in text):
            raise ValueError("text must hold only A, C, G and T")
        self.text = text
        self.text_length = len(text)
        full = text + "$"
        self.rows = len(full)
        self.sa = suffix_array(full)
        self.bwt = [full[p - 1] if p > 0 else "$" for p in self.sa]
        self.dollar_row = self.bwt.index("$")

        if marked_positions is None:
            marked_positions = {p for p in range(self.rows) if p % spacing == 0}
        if 0 not in marked_positions:
            raise ValueError("text position 0 must be sampled")
        self.marked = [p in marked_positions for p in self.sa]
        self.samples = [self.sa[row] for row in range(self.rows) if self.marked[row]]

        # C[c] counts every smaller symbol, `$` included
        totals = [self.bwt.count(ch) for ch in "ACGT"]
        self.first = [1 + sum(totals[:c]) for c in range(4)]

        self.buckets = []
        occ = [0, 0, 0, 0]
        rank = 0
        for start in range(0, self.rows, ROWS_PER_BUCKET):
            symbols = [0] * ROWS_PER_BUCKET
            markers = [0] * ROWS_PER_BUCKET
            for offset in range(min(ROWS_PER_BUCKET, self.rows - start)):
                row = start + offset
                ch = self.bwt[row]
                symbols[offset] = SYMBOL_CODE.get(ch, 0)
                markers[offset] = int(self.marked[row])
            counts = [self.first[c] + occ[c] for c in range(4)]
            self.buckets.append(pack_bucket(symbols, markers, rank, counts))
            for offset in range(min(ROWS_PER_BUCKET, self.rows - start)):
                row = start + offset
                if self.bwt[row] != "$":
                    occ[SYMBOL_CODE[self.bwt[row]]] += 1
                rank += int(self.marked[row])


def pack_bucket(symbols, markers, rank, counts):
    word = 0
    for offset, symbol in enumerate(symbols):
        word |= (symbol & 3) << (SYMBOLS_LSB + 2 * offset)
    for offset, bit in enumerate(markers):
        word |= (bit & 1) << (MARKERS_LSB + offset)
    word |= (rank & MASK40) << RANK_LSB
    for c, count in enumerate(counts):
        word |= (count & MASK40) << (COUNTS_LSB + COUNT_WIDTH * c)
    return word


def bucket_step(word, row, dollar_row):
    """One walker step on a bucket word: ('sample', index) at a marked row, else ('next', LF row)."""
    offset = row & (ROWS_PER_BUCKET - 1)
    markers = (word >> MARKERS_LSB) & MASK64
    below = (1 << offset) - 1
    if (markers >> offset) & 1:
        rank = (word >> RANK_LSB) & MASK40
        return "sample", rank + bin(markers & below).count("1")

    symbol = (word >> (SYMBOLS_LSB + 2 * offset)) & 3
    matches = 0
    for j in range(offset):
        if (word >> (SYMBOLS_LSB + 2 * j)) & 3 == symbol:
            matches += 1

    # `$` is stored as A, so rows after it in its own bucket must not count it
    same_bucket = (dollar_row >> 6) == (row >> 6)
    if symbol == 0 and same_bucket and (dollar_row & (ROWS_PER_BUCKET - 1)) < offset:
        matches -= 1
    count = (word >> (COUNTS_LSB + COUNT_WIDTH * symbol)) & MASK40
    return "next", (count + matches) & MASK35


def walk(buckets, dollar_row, row):
    """Returns (error, sample_index, steps) for the walk that starts at row."""
    steps = 0
    while True:
        kind, value = bucket_step(buckets[row >> 6], row, dollar_row)
        if kind == "sample":
            return False, value, steps
        if steps == MAX_STEPS:
            return True, 0, steps
        row = value
        steps += 1


def position_word(error, position, qtag):
    if error:
        return (1 << POS_ERROR_BIT) | ((qtag & QTAG_MASK) << POS_QTAG_LSB)
    return ((qtag & QTAG_MASK) << POS_QTAG_LSB) | (position & MASK35)


def interval_word(row, count, qtag):
    return (row & MASK35) | ((count & 0xFFF) << IVL_COUNT_LSB) | ((qtag & QTAG_MASK) << IVL_QTAG_LSB)


def split_interval(word):
    return word & MASK35, (word >> IVL_COUNT_LSB) & 0xFFF, (word >> IVL_QTAG_LSB) & QTAG_MASK


def locate(buckets, samples, dollar_row, text_length, intervals):
    """Position words of every row of every interval, in row order."""
    out = []
    for word in intervals:
        start, count, qtag = split_interval(word)
        for row in range(start, start + count):
            error, index, steps = walk(buckets, dollar_row, row)
            if error:
                out.append(position_word(True, 0, qtag))
                continue
            position = samples[index] + steps
            if position >= text_length:
                position -= text_length
            out.append(position_word(False, position, qtag))
    return out


# hex files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def locate_case(folder):
    folder = Path(folder)
    text_length, dollar_row = read_hex(folder / "params.hex")[:2]
    return locate(read_hex(folder / "index.hex"), read_hex(folder / "samples.hex"),
                  dollar_row, text_length, read_hex(folder / "intervals.hex"))


# self-test

def random_text(rng, length):
    return "".join(rng.choice("ACGT") for _ in range(length))


def check_index(index, plant=False):
    """Compares bucket LF steps and walk positions with the plain suffix array. Returns a list of faults."""
    faults = []
    buckets = list(index.buckets)
    if plant:
        victim = index.rows // 2
        buckets[victim >> 6] ^= 1 << (SYMBOLS_LSB + 2 * (victim & 63))
    inverse = {p: row for row, p in enumerate(index.sa)}

    for row in range(index.rows):
        kind, value = bucket_step(buckets[row >> 6], row, index.dollar_row)
        if index.marked[row]:
            if kind != "sample" or index.samples[value] != index.sa[row]:
                faults.append(f"row {row}: sample {kind} {value}")
        elif index.sa[row] == 0:
            faults.append(f"row {row}: text position 0 not marked")
        elif kind != "next" or value != inverse[index.sa[row] - 1]:
            faults.append(f"row {row}: LF {kind} {value}, expected {inverse[index.sa[row] - 1]}")

    rows = list(range(index.rows))
    got = locate(buckets, index.samples, index.dollar_row, index.text_length,
                 [interval_word(0, min(len(rows), 4095), 0x1234)] +
                 [interval_word(r, 1, r) for r in rows[4095:]])
    for row, word in enumerate(got):
        expected = index.sa[row] % index.text_length
        if word >> POS_ERROR_BIT or word & MASK35 != expected:
            faults.append(f"row {row}: position {word:016x}, expected {expected}")
    return faults


# walker node registers: address, name, stored bits
MISS_ENTRIES = 24
WALKER_CONFIG = {
    0x08: ("INDEX_BASE", (1 << 30) - 1),
    0x09: ("DOLLAR_ROW_LO", (1 << 32) - 1),
    0x0A: ("DOLLAR_ROW_HI", 0x7),
    0x0B: ("MISS_LIMIT", 0x1F),
}


class WalkerConfig:
    """Ring registers of a walker node and the shadow copies that a run uses (release 1.1)."""

    def __init__(self):
        self.ring_reset()
        self.shadow = dict(self.registers)

    def ring_reset(self):
        self.registers = {address: 0 for address in WALKER_CONFIG}

    def write(self, address, data):
        if address in WALKER_CONFIG:
            self.registers[address] = data & WALKER_CONFIG[address][1]

    def read(self, address):
        return self.registers.get(address, 0)

    def start(self):
        """The change from OFF to RUN."""
        self.shadow = dict(self.registers)

    def live_entry_limit(self):
        limit = self.shadow[0x0B]
        return limit if 1 <= limit < MISS_ENTRIES else MISS_ENTRIES


def check_config():
    faults = []
    config = WalkerConfig()
    config.write(0x0B, 0xFFFFFFFF)
    if config.read(0x0B) != 0x1F:
        faults.append("MISS_LIMIT keeps bits above [4:0]")
    for value, entries in [(0, 24), (1, 1), (23, 23), (24, 24), (31, 24), (0x21, 1), (0x20, 24)]:
        config.write(0x0B, value)
        if config.live_entry_limit() == entries and value not in (0, 24, 31, 0x20):
            faults.append(f"limit {value:#x} took effect before the run started")
        config.start()
        if config.live_entry_limit() != entries:
            faults.append(f"limit {value:#x} gives {config.live_entry_limit()} entries, not {entries}")
    config.write(0x0B, 5)
    config.start()
    config.ring_reset()
    if config.read(0x0B) != 0 or config.live_entry_limit() != 5:
        faults.append("a ring reset must clear the register and leave the running shadow")
    config.start()
    if config.live_entry_limit() != MISS_ENTRIES:
        faults.append("the run after a ring reset must have no limit")
    return faults


def self_test(texts, seed, plant):
    rng = random.Random(seed)
    faults = 0
    for trial in range(texts):
        length = rng.choice([1, 2, 5, 63, 64, 65, 127, 200, 511, 1000, rng.randint(1, 2500)])
        spacing = rng.choice([1, 2, 7, 16, 31, 32])
        index = Index(random_text(rng, length), spacing=spacing)
        found = check_index(index)
        faults += len(found)
        for line in found[:5]:
            print(f"text {trial} ({length} chars, spacing {spacing}): {line}")

    # the comparison must catch a flipped symbol
    probe = Index(random_text(rng, 700))
    if not check_index(probe, plant=True):
        print("planted symbol error was not detected")
        faults += 1
    if plant:
        faults += len(check_index(probe, plant=True))

    # a walk that cannot reach a marked row in 31 steps must end in error
    chain = Index(random_text(rng, 300), marked_positions={p for p in range(301) if p % 32 == 0} - {128})
    for row in range(chain.rows):
        error, _, steps = walk(chain.buckets, chain.dollar_row, row)
        if error != (128 <= chain.sa[row] < 160) or (error and steps != MAX_STEPS):
            print(f"chain row {row}: error {error} steps {steps}")
            faults += 1

    for line in check_config():
        print(f"configuration: {line}")
        faults += 1

    print(f"{texts} texts, {faults} faults")
    return faults == 0


def main():
    parser = argparse.ArgumentParser(description="Jabbah-LOC reference model")
    parser.add_argument("--self-test", action="store_true", help="check LF steps and positions against a suffix array")
    parser.add_argument("--texts", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant-error", action="store_true", help="flip one bucket symbol, so the self-test must fail")
    parser.add_argument("--locate", metavar="CASE", help="print the positions of a case folder's intervals")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args.texts, args.seed, args.plant_error) else 1
    if args.locate:
        for word in locate_case(args.locate):
            print(f"{word:016x}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
