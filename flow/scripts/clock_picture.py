#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_picture.py : clock tree picture from its edges
# ----------------------------------------------------------------------------
"""Draws every clock net as lines from its driver to its loads, over the
outlines of the macros: root trunk black, root gates' nets red, other
gates' nets orange, delay buffers' nets blue, tree buffers' nets green."""

import argparse
import struct
import zlib

COLOURS = {"root": (0, 0, 0), "rootgate": (210, 30, 30), "gate": (240, 140, 0),
           "delay": (40, 70, 220), "tree": (30, 150, 60)}
ORDER = ["tree", "gate", "delay", "rootgate", "root"]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edges", help="edges written by clock_picture.tcl")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--pixels", type=int, default=900, help="image width")
    arguments = parser.parse_args()

    die = None
    macros = []
    edges = {kind: [] for kind in COLOURS}
    with open(arguments.edges) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "macro":
                macros.append(tuple(map(float, fields[1:5])))
            elif fields[0] == "edge":
                edges[fields[1]].append(tuple(map(float, fields[2:6])))
    if die is None or not any(edges.values()):
        raise SystemExit(f"no die or no clock edge in {arguments.edges}")

    width = arguments.pixels
    height = round(width * die[1] / die[0])
    scale = width / die[0]
    pixels = bytearray([255] * (width * height * 3))

    def plot(x, y, rgb):
        column = int(x * scale)
        row = height - 1 - int(y * scale)
        if 0 <= column < width and 0 <= row < height:
            index = (row * width + column) * 3
            pixels[index:index + 3] = bytes(rgb)

    for x0, y0, x1, y1 in macros:
        for column in range(int(x0 * scale), int(x1 * scale) + 1):
            for row in range(int(y0 * scale), int(y1 * scale) + 1):
                plot(column / scale, row / scale, (225, 225, 225))

    # Manhattan lines, horizontal first, as the router would take them
    for kind in ORDER:
        for x0, y0, x1, y1 in edges[kind]:
            steps = int(abs(x1 - x0) * scale) + 1
            for step in range(steps + 1):
                plot(x0 + (x1 - x0) * step / steps, y0, COLOURS[kind])
            steps = int(abs(y1 - y0) * scale) + 1
            for step in range(steps + 1):
                plot(x1, y0 + (y1 - y0) * step / steps, COLOURS[kind])

    write_png(arguments.output, width, height, pixels)
    print(" ".join(f"{kind} {len(edges[kind])}" for kind in ORDER), "edges drawn")


if __name__ == "__main__":
    main()
