#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of the tile's spine with the ECO's cells marked
# ============================================================================
"""Draws the spine of the ECO'd tile from its DEF as a PNG.

Start cells are grey, cells that the ECO added are red, the drop counter's
and snapshot banks' new registers dark red, and the partitions' edges are
blue. Fill and taps are left out. The image is written without an imaging
library, as plain rows of pixels under zlib.
"""

import argparse
import glob
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
START = (170, 170, 170)
ADDED = (230, 40, 40)
REGISTER = (130, 0, 0)
PARTITION = (40, 80, 200)


def fail(message):
    print(f"eco picture: FAIL: {message}")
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
    """Units, die box and [(name, master, x, y, orient)] of placed components."""
    units = None
    die = None
    cells = []
    inside = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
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
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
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
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the ECO'd tile")
    parser.add_argument("--start", required=True, help="names of the start cells, one a line")
    parser.add_argument("--changes", required=True, help="change list of the patch stage")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF pattern, repeated")
    parser.add_argument("--block", default="plb_part", help="master of the partitions")
    parser.add_argument("--block-lef", required=True, help="abstract of the partition")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef + [args.block_lef])
    units, die, cells = read_def(args.def_path)
    start = {name.replace("\\", "") for name in open(args.start).read().split()}
    registers = set()
    for line in open(args.changes):
        words = line.split()
        if len(words) == 2 and words[0] == "register":
            registers.add(words[1].replace("\\", ""))
    if not start or not registers:
        fail("no start cells or no new registers")

    blocks = [cell for cell in cells if cell[1] == args.block]
    if not blocks:
        fail(f"no {args.block} in {args.def_path}")

    # The spine lies between the partitions' inner edges
    def box(cell):
        name, master, x, y, orient = cell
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

    counts = {"start": 0, "added": 0, "register": 0}
    layers = ([], [], [])
    for cell in cells:
        name, master = cell[0], cell[1]
        if master == args.block or name.startswith(("FILLER", "TAP")):
            continue
        if name in start:
            layers[0].append(cell)
            counts["start"] += 1
        elif name in registers:
            layers[2].append(cell)
            counts["register"] += 1
        else:
            layers[1].append(cell)
            counts["added"] += 1
    for layer, colour in zip(layers, (START, ADDED, REGISTER)):
        for cell in layer:
            x0, y0, x1, y1 = box(cell)
            if x1 < left or x0 > right:
                continue
            pad = 0 if colour == START else 0.4
            fill(x0 - pad, y0 - pad, x1 + pad, y1 + pad, colour)
    for x0, y0, x1, y1 in block_boxes:
        for edge in ((x0, y0, x0 + 0.5, y1), (x1 - 0.5, y0, x1, y1), (x0, y0, x1, y0 + 0.5), (x0, y1 - 0.5, x1, y1)):
            fill(*edge, PARTITION)

    if counts["register"] != len(registers):
        fail(f"{len(registers) - counts['register']} new registers are not in the DEF")
    write_png(args.out, width, height, pixels)
    print(f"eco picture: {args.out}, {width} x {height} px, spine x = {left:.1f} to {right:.1f} um, "
          f"{counts['start']} start cells, {counts['added']} added cells, {counts['register']} new registers")


if __name__ == "__main__":
    main()
