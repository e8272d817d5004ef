#!/usr/bin/env python3
"""Maps of one level's static drop, one picture a supply net, with the worst drop against the level's limit."""
import argparse
import csv
import struct
import sys
import zlib

STOPS = [(0.0, (20, 30, 140)), (0.35, (0, 160, 220)), (0.6, (80, 200, 80)), (0.8, (250, 220, 40)), (1.0, (220, 30, 20))]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# CSV with a header that names the x and y locations in um and the voltage
def read_drops(path, net, supply):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]
        def column(*words):
            for index, name in enumerate(header):
                if any(name == word or name.startswith(word + " ") for word in words):
                    return index
            fail(f"{path} has no column for {words[0]} (header {header})")
        x_col, y_col, v_col = column("x", "x location"), column("y", "y location"), column("voltage", "v")
        points = []
        for row in reader:
            if not row:
                continue
            try:
                x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            except (ValueError, IndexError):
                fail(f"{path}: unreadable line {row}")
            points.append((x, y, abs(supply - volts) if supply > 0 else abs(volts)))
    if not points:
        fail(f"{path} holds no point of {net}")
    return points


def pairs(entries, what):
    result = {}
    for entry in entries:
        net, _, path = entry.partition("=")
        if not net or not path:
            fail(f"{what} {entry} is not NET=FILE")
        result[net] = path
    return result


def draw(path, points, limit_v, columns, width):
    """One net's drops on a coarse grid, from blue (no drop) to red (the limit) and white (over it)."""
    x_min, x_max = min(p[0] for p in points), max(p[0] for p in points)
    y_min, y_max = min(p[1] for p in points), max(p[1] for p in points)
    span_x, span_y = max(x_max - x_min, 1e-3), max(y_max - y_min, 1e-3)
    # Pins lie sparse, so drops are binned on a coarse grid, gaps take their
    # neighbours' worst, and each bin is drawn as a square of pixels.
    lines = max(4, round(columns * span_y / span_x))
    zoom = max(1, width // columns)
    width = columns * zoom
    grid = [[-1.0] * columns for _ in range(lines)]
    for x, y, drop in points:
        column = min(columns - 1, int((x - x_min) / span_x * columns))
        line = min(lines - 1, int((y_max - y) / span_y * lines))
        grid[line][column] = max(grid[line][column], drop)
    for _ in range(2):
        filled = [row[:] for row in grid]
        for r in range(lines):
            for c in range(columns):
                if grid[r][c] < 0:
                    near = [grid[i][j] for i in (r - 1, r, r + 1) for j in (c - 1, c, c + 1)
                            if 0 <= i < lines and 0 <= j < columns and grid[i][j] >= 0]
                    if near:
                        filled[r][c] = max(near)
        grid = filled
    rows = []
    for line in grid:
        pixels = []
        for drop in line:
            pixels.extend(((235, 235, 235) if drop < 0 else colour(drop / limit_v)) * zoom)
        rows.extend([pixels] * zoom)
    rows.extend([[0, 0, 0] * width] * 4)
    scale = []
    for column in range(width):
        scale.extend(colour(1.25 * column / (width - 1)))
    rows.extend([scale] * 12)
    write_png(path, width, len(rows), [bytes(row) for row in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--csv", nargs="+", required=True, metavar="NET=FILE", help="voltages of the judged run")
    parser.add_argument("--scale", type=float, default=1.0, help="full-load power multiple of the judged run")
    parser.add_argument("--base-csv", nargs="+", default=[], metavar="NET=FILE", help="voltages at full-load power")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--png", nargs="+", required=True, metavar="NET=FILE", help="one map a net of the judged run")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--columns", type=int, default=160)
    options = parser.parse_args()

    judged = pairs(options.csv, "--csv")
    base = pairs(options.base_csv, "--base-csv")
    pictures = pairs(options.png, "--png")
    for net in judged:
        if net not in pictures:
            fail(f"no --png for {net}")
        if base and net not in base:
            fail(f"no --base-csv for {net}")

    limit_v = options.limit_pct / 100.0 * options.supply
    failed = False
    for net, path in judged.items():
        supply = 0.0 if net.upper().startswith("VSS") else options.supply
        points = read_drops(path, net, supply)
        worst = max(points, key=lambda p: p[2])
        if net in base:
            base_worst = max(read_drops(base[net], net, supply), key=lambda p: p[2])
            print(f"INFO  {options.level} {net} at 1x: worst static drop {base_worst[2] * 1e3:.2f} mV "
                  f"({100.0 * base_worst[2] / options.supply:.2f}%) at ({base_worst[0]:.1f}, {base_worst[1]:.1f}) um")
            if base_worst[2] <= 0.0:
                fail(f"{base[net]} shows no drop on {net}")
            # A static analysis is linear in its currents, so a ratio off the scale means the powers were not those given.
            ratio = worst[2] / base_worst[2]
            linear = abs(ratio - options.scale) <= 0.02 * options.scale
            failed |= not linear
            print(f"{'INFO' if linear else 'FAIL'}  {options.level} {net}: the worst drop at {options.scale:g}x is {ratio:.3f} times "
                  f"the worst drop at 1x, expected {options.scale:g} within 2%")
        percent = 100.0 * worst[2] / options.supply
        verdict = "PASS" if percent <= options.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {options.level} {net} at {options.scale:g}x: worst static drop {worst[2] * 1e3:.2f} mV ({percent:.2f}%) at "
              f"({worst[0]:.1f}, {worst[1]:.1f}) um over {len(points)} points, limit {options.limit_pct}%")
        draw(pictures[net], points, limit_v, options.columns, options.width)
        print(f"INFO  {pictures[net]}: {options.level} {net} at {options.scale:g}x, scale bar from no drop to 1.25 times the limit")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
