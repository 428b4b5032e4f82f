#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_map.py
# Picture of the static drop from the sign-off's node voltages
# ----------------------------------------------------------------------

"""Write a PNG map of the static drop of one supply net.

Usage: drop_map.py VOLTAGE_CSV SUPPLY_V OUT_PNG [--ground] [--bin UM]

VOLTAGE_CSV is the sign-off command's ir/NET.voltage.csv (instance,
terminal, layer, x, y, voltage). Each pixel shows the largest drop of the
cell pins inside it, from white (no drop) through yellow to red (the
largest drop of the map); pixels without pins are grey. The script prints
the largest drop and where it is. It fails on a file without a voltage
column or without rows.
"""

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    """Write 8-bit RGB rows (lists of (r, g, b)) as a PNG file."""
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    """White at 0, yellow at 0.5, red at 1."""
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        return (255, 255, int(255 * (1.0 - 2.0 * fraction)))
    return (255, int(255 * (2.0 - 2.0 * fraction)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages")
    parser.add_argument("supply", type=float)
    parser.add_argument("out")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um (default 2)")
    args = parser.parse_args()

    points = []
    with open(args.voltages, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"FAIL  drop_map: {args.voltages} lacks the columns {sorted(needed)}")
        for row in reader:
            voltage = float(row["Voltage"])
            drop = voltage if args.ground else args.supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        sys.exit(f"FAIL  drop_map: {args.voltages} has no rows")

    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    width = int(x_max / args.bin) + 1
    height = int(y_max / args.bin) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop, _ in points:
        column, line = int(x / args.bin), int(y / args.bin)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop

    worst = max(points, key=lambda p: p[2])
    scale = worst[2] if worst[2] > 0 else 1.0
    rows = []
    for line in reversed(range(height)):
        rows.append([(160, 160, 160) if value is None else colour(value / scale) for value in grid[line]])
    write_png(args.out, width, height, rows)
    print(f"largest drop {1000 * worst[2]:.2f} mV ({100 * worst[2] / args.supply:.2f}% of {args.supply} V) "
          f"at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}) um; {len(points)} pins; map {width} x {height} "
          f"pixels of {args.bin} um in {args.out}")


if __name__ == "__main__":
    main()
