"""Draws the static IR drop of one supply net from the sign-off run's voltage table as a PNG map."""
import argparse
import csv
import re
import struct
import sys
import zlib

# COLOUR SCALE
# From dark blue (no drop) through green and yellow to red at the limit; over the limit is white.
STOPS = [(0.0, (20, 30, 120)), (0.35, (20, 160, 200)), (0.6, (60, 190, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    fraction = max(fraction, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="NET.voltage.csv of the sign-off run")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, V")
    parser.add_argument("--limit", type=float, required=True, help="drop limit, %% of the supply")
    parser.add_argument("--bin", type=float, default=2.0, help="square of the die that one cell of the map covers, um")
    parser.add_argument("--width", type=int, default=800, help="least picture width, pixels")
    parser.add_argument("--exclude", help="instances to leave out, by a regular expression on the name")
    parser.add_argument("output")
    args = parser.parse_args()

    points = []
    with open(args.table, newline="") as source:
        reader = csv.DictReader(source)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"ir map: {args.table} lacks the columns {sorted(needed)}")
        skip = re.compile(args.exclude) if args.exclude else None
        for line, record in enumerate(reader, start=2):
            if skip and skip.search(record["Instance"] or ""):
                continue
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir map: {args.table} line {line} does not parse")
            drop = args.supply - volts if args.net == "VDD" else volts
            points.append((x, y, drop))
    if not points:
        sys.exit(f"ir map: {args.table} holds no point")

    # GRID
    # Each map cell shows the worst drop of the points inside it; cells without a point stay black. The
    # cells are drawn as squares of whole pixels.
    left = min(p[0] for p in points)
    top = max(p[1] for p in points)
    columns = int((max(p[0] for p in points) - left) / args.bin) + 1
    lines = int((top - min(p[1] for p in points)) / args.bin) + 1
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in points:
        column = int((x - left) / args.bin)
        line = int((top - y) / args.bin)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    scale = max(1, -(-args.width // columns))
    width = columns * scale
    height = lines * scale

    limit_volts = args.supply * args.limit / 100.0
    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend(((0, 0, 0) if drop is None else colour(drop / limit_volts)) * scale)
        rows.extend([pixels] * scale)
    write_png(args.output, width, height, rows)

    x, y, drop = max(points, key=lambda p: p[2])
    print(f"ir map: {args.net} worst drop {drop * 1000:.2f} mV ({drop / args.supply * 100:.3f}% of {args.supply} V, "
          f"limit {args.limit}%) at ({x:.1f}, {y:.1f}) um over {len(points)} points; scale 0 to the limit "
          f"({limit_volts * 1000:.2f} mV), white above it; {args.output}")


if __name__ == "__main__":
    main()
