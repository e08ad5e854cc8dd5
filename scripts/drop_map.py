#!/usr/bin/env python3
"""Draw the static drop of each supply net from sign-off's node voltages as a PNG map."""
import argparse
import csv
import struct
import zlib


def read_drops(path, supply, ground):
    """(x, y, drop in volts) for every node of one net's voltage table."""
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"drop_map: no nodes in {path}")
    return points


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1 of the scale."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[row * width:(row + 1) * width] for v in rgb)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="sign-off's ir/VDD.voltage.csv")
    parser.add_argument("--vss", required=True, help="sign-off's ir/VSS.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Each net's panel keeps the worst drop of the nodes in each pixel; a gap separates them.
    width = round(args.die[0] * args.scale)
    height = round(args.die[1] * args.scale)
    gap = 10
    full = 2 * width + gap
    pixels = [(255, 255, 255)] * (full * height)
    limit = args.supply * args.limit_pct / 100
    for panel, (path, ground) in enumerate(((args.vdd, False), (args.vss, True))):
        worst = {}
        for x, y, drop in read_drops(path, args.supply, ground):
            column = min(int(x * args.scale), width - 1)
            row = min(int((args.die[1] - y) * args.scale), height - 1)
            worst[row, column] = max(worst.get((row, column), 0.0), drop)
        for row in range(height):
            for column in range(width):
                pixels[row * full + panel * (width + gap) + column] = (0, 0, 0)
        for (row, column), drop in worst.items():
            pixels[row * full + panel * (width + gap) + column] = colour(drop / limit)
        peak = max(worst.values())
        print(f"drop_map: {'VSS' if ground else 'VDD'} worst {peak * 1000:.1f} mV, {100 * peak / args.supply:.2f}%")
    write_png(args.output, pixels, full, height)
    print(f"drop_map: wrote {args.output}, {full} x {height} pixels")


if __name__ == "__main__":
    main()
