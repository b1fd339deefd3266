#!/usr/bin/env python3
"""Congestion map of a global route: the router's congestion markers over the die and its blocks, as a PNG."""
import argparse
import re
import struct
import zlib


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blocks = []
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        blocks.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return die, blocks


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_markers(path):
    markers = []
    capacity = usage = None
    for line in open(path):
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            capacity, usage = int(found.group(1)), int(found.group(2))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and usage is not None:
            markers.append(([float(v) for v in found.groups()], capacity, usage))
            capacity = usage = None
    return markers


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    die, blocks = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = box
        for y in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for master, x, y in blocks:
        if master in sizes:
            block_width, block_height = sizes[master]
            fill((x, y, x + block_width, y + block_height), (90, 110, 140))

    # Overflow a gcell: 1 to 2 times its capacity from yellow to red, beyond that magenta
    markers = read_markers(args.report)
    for box, capacity, usage in sorted(markers, key=lambda item: item[2] - item[1]):
        ratio = usage / capacity if capacity else 3.0
        if ratio >= 2.0:
            colour = (230, 0, 230)
        else:
            share = max(0.0, min(1.0, ratio - 1.0))
            colour = (255, int(230 * (1.0 - share)), 0)
        fill(box, colour)
    write_png(args.png, width, height, pixels)
    print(f"{len(markers)} congested gcells drawn on {width} x {height} pixels: {args.png}")


if __name__ == "__main__":
    main()
