#!/usr/bin/env python3

import argparse
import csv
import struct
import sys
import zlib


# each pixel shows the worst drop under it: blue at none, red at full scale,
# white over it, and black where no cell stands
def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 220)), (0.6, (60, 200, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 40, 30))]
    if fraction > 1.0:
        return (255, 255, 255)
    fraction = max(0.0, fraction)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for rgb in pixels[y * width:(y + 1) * width] for channel in rgb)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the ir check")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--scale", type=float, help="drop at full scale in percent, by default the worst")
    parser.add_argument("--pixel", type=float, default=10.0, help="pixel size in um")
    args = parser.parse_args()

    columns = max(1, round(args.width / args.pixel))
    rows = max(1, round(args.height / args.pixel))
    worst = [None] * (columns * rows)
    count = 0
    peak = 0.0
    with open(args.voltages, newline="") as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            percent = 100.0 * drop / args.supply
            column = min(columns - 1, max(0, int(x / args.pixel)))
            line = min(rows - 1, max(0, int((args.height - y) / args.pixel)))
            index = line * columns + column
            if worst[index] is None or percent > worst[index]:
                worst[index] = percent
            peak = max(peak, percent)
            count += 1
    if count == 0:
        sys.exit(f"ir_map: no cell voltages in {args.voltages}")

    scale = args.scale or peak
    pixels = [(0, 0, 0) if value is None else colour(value / scale) for value in worst]
    write_png(args.png, pixels, columns, rows)
    print(f"ir_map: {count} pins, worst drop {peak:.3f}%, full scale {scale:.3f}%, {columns} x {rows} pixels")


if __name__ == "__main__":
    main()
