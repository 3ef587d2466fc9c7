#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Windows that sampled DRC runs have checked
# ============================================================================
"""Lists the DRC windows (at most 10 um square) that sampled runs checked.

Each run folder holds drc/windowN.gds, a cut of the design around one
window. The window is the square of the grid whose margin the most of the small
shapes of the cut touch, since a cut keeps whole only what touches the window.
"""

import argparse
import math
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
SMALL_UM = 3.0
MARGIN_UM = 0.6


def design_box(gds_path, top_name):
    """Box of the whole design, which the windows' grid starts from."""
    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{gds_path}: no top cell {top_name}")
    return top.dbbox()


def window_of(gds_path, top_name, die):
    """Grid square (column, row) that the cut around one window is centred on."""
    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{gds_path}: no top cell {top_name}")

    # Small shapes only: long wires and rails reach far out of the window
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() <= SMALL_UM and box.height() <= SMALL_UM:
                boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{gds_path}: no shapes in the cut")

    # The cut keeps whole what touches the window and a margin, so every
    # small shape touches the true window's margin. Of the squares near the
    # middle of the shapes that pass this, the true one is the one that the
    # shapes fill best, clipped to the die: a square at the die's edge holds
    # only a sliver of it.
    # The die is cut into as many windows of at most 10 um as its width and
    # height need, evenly
    columns = math.ceil(die.width() / WINDOW_UM)
    lines = math.ceil(die.height() / WINDOW_UM)
    width = die.width() / columns
    height = die.height() / lines
    xs = sorted((left + right) / 2 for left, _, right, _ in boxes)
    ys = sorted((bottom + top) / 2 for _, bottom, _, top in boxes)
    spread = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))
    column = int(math.floor((xs[len(xs) // 2] - die.left) / width))
    row = int(math.floor((ys[len(ys) // 2] - die.bottom) / height))
    ranked = []
    for near_column in range(max(0, column - 2), min(columns, column + 3)):
        for near_row in range(max(0, row - 2), min(lines, row + 3)):
            left = max(die.left, die.left + near_column * width - MARGIN_UM)
            bottom = max(die.bottom, die.bottom + near_row * height - MARGIN_UM)
            right = min(die.right, die.left + (near_column + 1) * width + MARGIN_UM)
            top_edge = min(die.top, die.bottom + (near_row + 1) * height + MARGIN_UM)
            touching = sum(1 for box in boxes
                           if box[0] <= right and box[2] >= left and box[1] <= top_edge and box[3] >= bottom)
            overlap = (max(0.0, min(right, spread[2]) - max(left, spread[0]))
                       * max(0.0, min(top_edge, spread[3]) - max(bottom, spread[1])))
            union = (right - left) * (top_edge - bottom) + (spread[2] - spread[0]) * (spread[3] - spread[1]) - overlap
            ranked.append((touching, overlap / union, (near_column, near_row)))
    ranked.sort(key=lambda item: (-item[0], -item[1]))
    if len(ranked) > 1 and ranked[0][:2] == ranked[1][:2]:
        raise ValueError(f"{gds_path}: squares {ranked[0][2]} and {ranked[1][2]} fit the cut equally")
    return ranked[0][2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS of the whole design that the runs checked")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--unchecked", help="file to list the windows that no run checked")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of sampled DRC runs")
    args = parser.parse_args()

    die = design_box(args.gds, args.top)
    total = math.ceil(die.width() / WINDOW_UM) * math.ceil(die.height() / WINDOW_UM)
    covered = set()
    for run in args.runs:
        cuts = sorted(Path(run, "drc").glob("window*.gds"))
        if not cuts:
            print(f"drc windows: FAIL: {run} holds no drc/window*.gds", file=sys.stderr)
            return 1
        windows = {window_of(cut, args.top, die) for cut in cuts}
        if len(windows) != len(cuts):
            print(f"drc windows: FAIL: {run}: {len(cuts)} cuts map to {len(windows)} windows", file=sys.stderr)
            return 1
        new = windows - covered
        covered |= windows
        print(f"{run}: {len(windows)} windows, {len(new)} not checked before, {len(covered)} of {total} so far")
    print(f"drc windows: {len(covered)} of {total} windows checked at least once "
          f"({100.0 * len(covered) / total:.1f}%)")

    # Windows left, by column and row from the die's lower left corner
    if args.unchecked:
        columns = math.ceil(die.width() / WINDOW_UM)
        rows = math.ceil(die.height() / WINDOW_UM)
        width = die.width() / columns
        height = die.height() / rows
        with open(args.unchecked, "w") as handle:
            handle.write("column row x_um y_um x2_um y2_um\n")
            for column in range(columns):
                for row in range(rows):
                    if (column, row) not in covered:
                        x = die.left + column * width
                        y = die.bottom + row * height
                        handle.write(f"{column} {row} {x:.3f} {y:.3f} {x + width:.3f} {y + height:.3f}\n")
        print(f"drc windows: {total - len(covered)} windows not checked, listed in {args.unchecked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
