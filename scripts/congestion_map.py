#!/usr/bin/env python3
"""Picture of global routing's congestion report over the die and its blocks."""

import argparse
import re
import struct
import sys
import zlib

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
LOAD = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(-?\d+)")


def read_report(path):
    edges = []
    load = None
    with open(path) as handle:
        for line in handle:
            found = LOAD.search(line)
            if found:
                load = tuple(int(value) for value in found.groups())
                continue
            found = BOX.search(line)
            if "bbox" in line and not found:
                sys.exit(f"CONGESTION MAP FAIL: unread line in {path}: {line.strip()}")
            if found:
                if load is None:
                    sys.exit(f"CONGESTION MAP FAIL: a box in {path} has no capacity line")
                edges.append((tuple(float(value) for value in found.groups()), load))
                load = None
    return edges


def read_outlines(path):
    """Die and the placed blocks' outlines from a DEF, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blocks = []
    for name, master, x, y in re.findall(r"- (\S+) (asb_slice|fakeram\S*) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text):
        blocks.append((master, int(x) / units, int(y) / units))
    return die, blocks


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file", help="a DEF of the same floorplan, for the die and block outlines")
    parser.add_argument("--sizes", nargs="*", default=[], help="MASTER=WIDTHxHEIGHT of each block, in um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        edges = read_report(args.report)
    except OSError as error:
        sys.exit(f"CONGESTION MAP FAIL: {error}")
    die, blocks = read_outlines(args.def_file)
    sizes = {}
    for item in args.sizes:
        master, _, size = item.partition("=")
        sizes[master] = tuple(float(value) for value in size.split("x"))

    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x0, y0, x1, y1, colour, outline=False):
        left, right = int(x0 * args.scale), min(width - 1, int(x1 * args.scale))
        bottom, top = int(y0 * args.scale), min(height - 1, int(y1 * args.scale))
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                if outline and left < x < right and bottom < y < top:
                    continue
                at = ((height - 1 - y) * width + x) * 3
                pixels[at:at + 3] = bytes(colour)

    # Over the adjusted capacity: yellow at one track, red at ten and more
    worst = {}
    for (x0, y0, x1, y1), (capacity, usage, over) in edges:
        key = (x0, y0, x1, y1)
        worst[key] = max(worst.get(key, 0), over)
    for (x0, y0, x1, y1), over in worst.items():
        if over <= 0:
            continue
        level = min(over, 10) / 10
        paint(x0, y0, x1, y1, (255, int(220 * (1 - level)), 0))

    for master, x, y in blocks:
        if master not in sizes:
            sys.exit(f"CONGESTION MAP FAIL: no size given for block {master}")
        block_width, block_height = sizes[master]
        paint(x, y, x + block_width, y + block_height, (40, 40, 160), outline=True)
    paint(0, 0, die[2], die[3], (0, 0, 0), outline=True)

    write_png(args.out, width, height, pixels)
    total = sum(max(over, 0) for over in worst.values())
    print(f"{len(worst)} edges over capacity by {total} tracks in all, picture {args.out}")


if __name__ == "__main__":
    main()
