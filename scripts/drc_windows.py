#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Windows that sampled DRC runs have checked
# ============================================================================
"""Lists the 10 um windows that one or more sampled DRC runs checked.

Each run folder holds drc/windowN.gds, a cut of the design around one
window. The window is the grid square that holds the most centres of the
cut's small shapes, since a cut keeps whole only what lies near it.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
SMALL_UM = 3.0


def die_size(def_path):
    """Die width and height in microns from a DEF's DIEAREA."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def window_of(gds_path, top_name):
    """Grid square (column, row) that the cut around one window is centred on."""
    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{gds_path}: no top cell {top_name}")

    # Small shapes only: long wires and rails reach far out of the window.
    # The cut takes what touches the window and a margin, so the middle of
    # the shapes' spread lies in the window.
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() > SMALL_UM or box.height() > SMALL_UM:
                continue
            centre = box.center()
            xs.append(centre.x)
            ys.append(centre.y)
    if not xs:
        raise ValueError(f"{gds_path}: no shapes in the cut")
    xs.sort()
    ys.sort()
    low, high = int(0.02 * len(xs)), int(0.98 * len(xs))
    middle_x = (xs[low] + xs[high - 1]) / 2
    middle_y = (ys[low] + ys[high - 1]) / 2
    return int(math.floor(middle_x / WINDOW_UM)), int(math.floor(middle_y / WINDOW_UM))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the design")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of sampled DRC runs")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    total = math.ceil(width / WINDOW_UM) * math.ceil(height / WINDOW_UM)
    covered = set()
    for run in args.runs:
        cuts = sorted(Path(run, "drc").glob("window*.gds"))
        if not cuts:
            print(f"drc windows: FAIL: {run} holds no drc/window*.gds", file=sys.stderr)
            return 1
        windows = {window_of(cut, args.top) for cut in cuts}
        if len(windows) != len(cuts):
            print(f"drc windows: FAIL: {run}: {len(cuts)} cuts map to {len(windows)} windows", file=sys.stderr)
            return 1
        new = windows - covered
        covered |= windows
        print(f"{run}: {len(windows)} windows, {len(new)} not checked before, {len(covered)} of {total} so far")
    print(f"drc windows: {len(covered)} of {total} windows checked at least once "
          f"({100.0 * len(covered) / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
