#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py : static IR drop map of one rail as a PNG
# ----------------------------------------------------------------------------
"""Draws the worst drop in each tile of the die from sign-off's per-pin
voltages of one rail (CSV with X location, Y location and Voltage)."""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="sign-off's NET.voltage.csv")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage at the taps, V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, so the drop is the voltage itself")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die size, um")
    parser.add_argument("--scale", type=float, required=True, help="drop in percent of the supply at full red")
    parser.add_argument("--pixels", type=int, default=600, help="image width")
    arguments = parser.parse_args()

    width = arguments.pixels
    height = round(width * arguments.die[1] / arguments.die[0])
    worst = [[None] * width for _ in range(height)]
    count = 0
    with open(arguments.voltages, newline="") as stream:
        for record in csv.DictReader(stream):
            x = float(record["X location"])
            y = float(record["Y location"])
            voltage = float(record["Voltage"])
            drop = voltage if arguments.ground else arguments.supply - voltage
            column = min(width - 1, max(0, int(x / arguments.die[0] * width)))
            row = min(height - 1, max(0, height - 1 - int(y / arguments.die[1] * height)))
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            count += 1
    if count == 0:
        sys.exit(f"no voltages in {arguments.voltages}")

    # Pins lie on the cell rows, so a tile between two rows takes the
    # worse of its neighbours above and below
    for row in range(height):
        for column in range(width):
            if worst[row][column] is None:
                near = [worst[other][column] for other in (row - 1, row + 1)
                        if 0 <= other < height and worst[other][column] is not None]
                if len(near) == 2:
                    worst[row][column] = max(near)

    full = arguments.scale / 100 * arguments.supply
    rows = [[(235, 235, 235) if drop is None else colour(min(1.0, max(0.0, drop / full))) for drop in row]
            for row in worst]
    write_png(arguments.output, width, height, rows)
    peak = max(drop for row in worst for drop in row if drop is not None)
    print(f"{count} pins, worst drop {1e3 * peak:.2f} mV ({100 * peak / arguments.supply:.2f}%), "
          f"full red at {arguments.scale}% of {arguments.supply} V")


if __name__ == "__main__":
    main()
