#!/usr/bin/env python3
# ============================================================================
# spine_picture.py
# Picture of the tile's spine with near-pin registers marked
# ============================================================================
"""Draws the spine of the tile from its DEF as a PNG.

Cells are grey, the near-pin registers that the spine step placed and
listed in its report are red, the SLVT hold cells of the port windows orange, and the partitions'
edges blue. Fill and taps are left out. The image is written without an
imaging library, as plain rows of pixels under zlib.
"""

import argparse
import glob
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
CELL = (170, 170, 170)
NEAR_PIN = (220, 20, 20)
PAD = (240, 150, 0)
PARTITION = (40, 80, 200)
PAD_PREFIX = "window_pad_"


def fail(message):
    print(f"spine picture: FAIL: {message}")
    sys.exit(1)


def read_sizes(patterns):
    """{master: (width, height)} in um from the cell LEFs."""
    sizes = {}
    for pattern in patterns:
        paths = glob.glob(pattern)
        if not paths:
            fail(f"no LEF matches {pattern}")
        for path in paths:
            master = None
            for line in open(path):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, die box and [(name, master, x, y, orient, status)] of placed components."""
    units = None
    die = None
    cells = []
    inside = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = place.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), orient, status))
    if units is None or die is None or not cells:
        fail(f"{path}: no units, die or placed components")
    return units, die, cells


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
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the tile")
    parser.add_argument("--spine-report", required=True, help="report of the spine step")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF pattern, repeated")
    parser.add_argument("--block", default="plb_part", help="master of the partitions")
    parser.add_argument("--block-lef", required=True, help="abstract of the partition")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef + [args.block_lef])
    units, die, cells = read_def(args.def_path)
    near_pin = set()
    listed = False
    for line in open(args.spine_report):
        words = line.split()
        if line.startswith("Near-pin registers"):
            listed = True
        elif listed and len(words) == 6 and words[0].startswith("u_part"):
            near_pin.add(words[2].replace("\\", ""))
    if not near_pin:
        fail(f"no near-pin registers listed in {args.spine_report}")
    blocks = [cell for cell in cells if cell[1] == args.block]
    if not blocks:
        fail(f"no {args.block} in {args.def_path}")

    # The spine lies between the partitions' inner edges
    def box(cell):
        name, master, x, y, orient = cell[:5]
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    block_boxes = [box(cell) for cell in blocks]
    left = max(b[2] for b in block_boxes if b[2] < (die[2] / units) / 2) - 4
    right = min(b[0] for b in block_boxes if b[0] > (die[2] / units) / 2) + 4
    bottom, top = die[1] / units, die[3] / units
    width = int((right - left) * args.scale)
    height = int((top - bottom) * args.scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - left) * args.scale))
        column1 = min(width, max(column0 + 1, int((x1 - left) * args.scale)))
        row0 = max(0, int((top - y1) * args.scale))
        row1 = min(height, max(row0 + 1, int((top - y0) * args.scale)))
        for row in range(row0, row1):
            base = (row * width + column0) * 3
            pixels[base:base + (column1 - column0) * 3] = bytes(colour) * (column1 - column0)

    counts = {"cell": 0, "near-pin": 0, "pad": 0}
    layers = ([], [], [])
    for cell in cells:
        name, master, status = cell[0], cell[1], cell[5]
        if master == args.block or name.startswith(("FILLER", "TAP")):
            continue
        if name in near_pin:
            layers[1].append(cell)
            counts["near-pin"] += 1
        elif name.startswith(PAD_PREFIX):
            layers[2].append(cell)
            counts["pad"] += 1
        else:
            layers[0].append(cell)
            counts["cell"] += 1
    if counts["near-pin"] != len(near_pin):
        fail(f"{len(near_pin) - counts['near-pin']} near-pin registers are not in {args.def_path}")
    for layer, colour in zip(layers, (CELL, NEAR_PIN, PAD)):
        for cell in layer:
            x0, y0, x1, y1 = box(cell)
            if x1 < left or x0 > right:
                continue
            pad = 0 if colour == CELL else 0.4
            fill(x0 - pad, y0 - pad, x1 + pad, y1 + pad, colour)
    for x0, y0, x1, y1 in block_boxes:
        for edge in ((x0, y0, x0 + 0.5, y1), (x1 - 0.5, y0, x1, y1), (x0, y0, x1, y0 + 0.5), (x0, y1 - 0.5, x1, y1)):
            fill(*edge, PARTITION)

    write_png(args.out, width, height, pixels)
    print(f"spine picture: {args.out}, {width} x {height} px, spine x = {left:.1f} to {right:.1f} um, "
          f"{counts['cell']} cells, {counts['near-pin']} near-pin registers, {counts['pad']} window hold cells")


if __name__ == "__main__":
    main()
