#!/usr/bin/env python3
# ============================================================================
# eco_drc_windows.py
# DRC windows that an ECO changed, and their checks
# ============================================================================
"""DRC windows of an ECO'd layout, changed and checked.

A window is changed when a cell other than fill or a tap was added, removed,
moved or resized in it, or when the XOR of the two merged GDS files leaves a
shape in it. A window of the ECO'd layout counts as checked when one of its
runs drew it, or when the earlier layout's runs drew it and the ECO did not
change it.
"""

import argparse
import glob
import math
import os
import sys
import time
from pathlib import Path

import klayout.db as kdb

from drc_windows import WINDOW_UM, design_box, window_of


class InputError(Exception):
    pass


# ============================================================================
# Window grid
# ============================================================================

def window_grid(die):
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    return columns, rows, die.width() / columns, die.height() / rows


def window_box(die, grid, column, row):
    _, _, width, height = grid
    x = die.left + column * width
    y = die.bottom + row * height
    return (x, y, x + width, y + height)


def windows_overlapping(die, grid, box):
    """Windows that a box overlaps with some area; an edge alone is not enough."""
    columns, rows, width, height = grid
    first_column = max(0, math.floor((box[0] - die.left) / width))
    last_column = min(columns - 1, math.ceil((box[2] - die.left) / width) - 1)
    first_row = max(0, math.floor((box[1] - die.bottom) / height))
    last_row = min(rows - 1, math.ceil((box[3] - die.bottom) / height) - 1)
    return {(column, row)
            for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def read_window_list(path):
    windows = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "column":
                continue
            windows.add((int(fields[0]), int(fields[1])))
    return windows


# ============================================================================
# Cells from DEF
# ============================================================================

def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def def_components(path):
    """Instance name to (master, x, y, orientation), in um."""
    units = None
    components = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "COMPONENTS":
                inside = True
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == "COMPONENTS":
                break
            elif inside:
                statement += fields
                if statement[-1] != ";":
                    continue
                name, master = statement[1], statement[2]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        components[name] = (master, float(statement[at + 2]) / units,
                                            float(statement[at + 3]) / units, statement[at + 5])
                        break
                statement = []
    if units is None or not components:
        raise InputError(f"{path}: no placed components")
    return components


def cell_box(component, sizes):
    master, x, y, orientation = component
    if master not in sizes:
        raise InputError(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def changed_cells(old_def, new_def, sizes):
    """Boxes of cells added, removed, moved or resized, fill and taps aside."""
    old = def_components(old_def)
    new = def_components(new_def)

    def kept(components):
        return {name for name, component in components.items()
                if not component[0].startswith(("FILLER", "TAPCELL"))}

    old_names = kept(old)
    new_names = kept(new)
    added = sorted(new_names - old_names)
    removed = sorted(old_names - new_names)
    changed = sorted(name for name in old_names & new_names if old[name] != new[name])
    boxes = [cell_box(new[name], sizes) for name in added]
    boxes += [cell_box(old[name], sizes) for name in removed]
    for name in changed:
        boxes += [cell_box(old[name], sizes), cell_box(new[name], sizes)]
    return boxes, len(added), len(removed), len(changed)


# ============================================================================
# XOR of the merged GDS files
# ============================================================================

def xor_boxes(old_gds, new_gds, top_name, region, threads):
    """Bounding boxes of the XOR's shapes, layer by layer, in um."""
    old_layout = kdb.Layout()
    old_layout.read(old_gds)
    new_layout = kdb.Layout()
    new_layout.read(new_gds)
    old_top = old_layout.cell(top_name)
    new_top = new_layout.cell(top_name)
    if old_top is None or new_top is None:
        raise InputError(f"no top cell {top_name} in both GDS files")
    if old_layout.dbu != new_layout.dbu:
        raise InputError("the GDS files have different database units")

    dbu = old_layout.dbu
    clip = region.to_itype(dbu)
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(20.0, 20.0)

    # A layer drawn in one file only is XORed against nothing
    infos = {old_layout.get_info(index) for index in old_layout.layer_indexes()}
    infos |= {new_layout.get_info(index) for index in new_layout.layer_indexes()}
    results = {}
    for number, info in enumerate(sorted(infos, key=lambda item: (item.layer, item.datatype))):
        old_index = old_layout.layer(info)
        new_index = new_layout.layer(info)
        processor.input(f"old{number}", kdb.RecursiveShapeIterator(old_layout, old_top, old_index, clip))
        processor.input(f"new{number}", kdb.RecursiveShapeIterator(new_layout, new_top, new_index, clip))
        results[info.to_s()] = kdb.Region()
        processor.output(f"xor{number}", results[info.to_s()])
        processor.queue(f"_output(xor{number}, (old{number} ^ new{number}) & _tile.bbox)")
    processor.execute("XOR of the merged layouts")

    boxes = []
    layers = {}
    for name, result in results.items():
        result = (result & kdb.Region(clip)).merged()
        if result.is_empty():
            continue
        layers[name] = result.count()
        for polygon in result.each():
            boxes.append(polygon.bbox().to_dtype(dbu))
    return [(box.left, box.bottom, box.right, box.top) for box in boxes], layers


# ============================================================================
# Commands
# ============================================================================

def find_changed(args):
    for path in (args.old_def, args.new_def, args.old_gds, args.new_gds, *args.lef):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
    die = design_box(args.new_gds, args.top)
    if design_box(args.old_gds, args.top) != die:
        raise InputError("the two layouts have different boxes, so their windows differ")
    grid = window_grid(die)

    sizes = cell_sizes(args.lef)
    cell_changes, added, removed, moved = changed_cells(args.old_def, args.new_def, sizes)
    by_cells = {}
    for box in cell_changes:
        for window in windows_overlapping(die, grid, box):
            by_cells[window] = by_cells.get(window, 0) + 1
    print(f"cells: {added} added, {removed} removed, {moved} moved or resized, "
          f"in {len(by_cells)} windows")

    region = die if args.region is None else kdb.DBox(*args.region)
    started = time.time()
    shapes, layers = xor_boxes(args.old_gds, args.new_gds, args.top, region, args.threads)
    by_xor = {}
    for box in shapes:
        for window in windows_overlapping(die, grid, box):
            by_xor[window] = by_xor.get(window, 0) + 1
    print(f"xor: {len(shapes)} shapes on {len(layers)} layers, in {len(by_xor)} windows "
          f"({time.time() - started:.0f} s, box {region.left:.3f} {region.bottom:.3f} "
          f"{region.right:.3f} {region.top:.3f})")
    for name in sorted(layers):
        print(f"  layer {name:8} {layers[name]:6} shapes")

    changed = sorted(set(by_cells) | set(by_xor))
    if not changed:
        raise InputError("the layouts do not differ, so these are not an ECO and its start")

    with open(args.out, "w") as handle:
        handle.write("column row x_um y_um x2_um y2_um cells xor_shapes\n")
        for column, row in changed:
            x, y, x2, y2 = window_box(die, grid, column, row)
            handle.write(f"{column} {row} {x:.3f} {y:.3f} {x2:.3f} {y2:.3f} "
                         f"{by_cells.get((column, row), 0)} {by_xor.get((column, row), 0)}\n")
    only_xor = len(set(by_xor) - set(by_cells))
    print(f"eco drc windows: {len(changed)} of {grid[0] * grid[1]} windows changed "
          f"({len(by_cells)} with cells, {only_xor} more by the XOR alone), listed in {args.out}")
    return 0


def count_checked(args):
    for path in (args.gds, args.changed, args.earlier_unchecked):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
    die = design_box(args.gds, args.top)
    grid = window_grid(die)
    columns, rows = grid[0], grid[1]
    every = {(column, row) for column in range(columns) for row in range(rows)}
    total = len(every)

    changed = read_window_list(args.changed)
    earlier = every - read_window_list(args.earlier_unchecked)
    covered = earlier - changed
    print(f"earlier layout: {len(earlier)} checked, {len(covered)} of them unchanged; "
          f"{len(changed)} changed windows")

    drawn = set()
    for run in args.runs:
        cuts = sorted(Path(run, "drc").glob("window*.gds"))
        if not cuts:
            raise InputError(f"{run} holds no drc/window*.gds")
        windows = {window_of(cut, args.top, die) for cut in cuts}
        if len(windows) != len(cuts):
            raise InputError(f"{run}: {len(cuts)} cuts map to {len(windows)} windows")
        drawn |= windows
        covered |= windows
        print(f"{run}: {len(windows)} windows, {len(windows & changed)} changed, "
              f"{len(drawn & changed)} of {len(changed)} changed checked so far, "
              f"{len(covered)} of {total} checked so far")
    print(f"eco drc windows: {len(drawn & changed)} of {len(changed)} changed windows and "
          f"{len(covered)} of {total} windows checked ({100.0 * len(covered) / total:.1f}%)")

    if args.unchecked:
        with open(args.unchecked, "w") as handle:
            handle.write("column row x_um y_um x2_um y2_um changed\n")
            for column, row in sorted(every - covered):
                x, y, x2, y2 = window_box(die, grid, column, row)
                mark = "yes" if (column, row) in changed else "no"
                handle.write(f"{column} {row} {x:.3f} {y:.3f} {x2:.3f} {y2:.3f} {mark}\n")
        print(f"eco drc windows: {total - len(covered)} windows not checked, "
              f"{len(changed - drawn)} of them changed, listed in {args.unchecked}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    changed = commands.add_parser("changed", help="list the windows that the ECO changed")
    changed.add_argument("--old-def", required=True)
    changed.add_argument("--new-def", required=True)
    changed.add_argument("--old-gds", required=True)
    changed.add_argument("--new-gds", required=True)
    changed.add_argument("--top", required=True, help="top cell name")
    changed.add_argument("--lef", nargs="+", help="cell LEF files for the cells' sizes; default: "
                         "the platform's standard cells under $FLOW_HOME")
    changed.add_argument("--region", nargs=4, type=float, metavar=("X", "Y", "X2", "Y2"),
                         help="XOR only this box, in um (default: the whole die)")
    changed.add_argument("--threads", type=int, default=4)
    changed.add_argument("--out", required=True, help="file to list the changed windows")

    count = commands.add_parser("count", help="count the windows checked on the ECO'd layout")
    count.add_argument("--gds", required=True, help="GDS of the ECO'd layout that the runs checked")
    count.add_argument("--top", required=True, help="top cell name")
    count.add_argument("--changed", required=True, help="list written by the changed command")
    count.add_argument("--earlier-unchecked", required=True,
                       help="windows that the earlier layout's runs left unchecked")
    count.add_argument("--unchecked", help="file to list the windows left unchecked")
    count.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs on the ECO'd layout")

    args = parser.parse_args()
    if args.command == "changed" and not args.lef:
        pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef",
                               "asap7sc7p5t_28_*_1x_*.lef")
        args.lef = sorted(glob.glob(pattern))
        if not args.lef:
            print(f"eco drc windows: FAIL: no cell LEF matches {pattern}", file=sys.stderr)
            return 1
    try:
        return find_changed(args) if args.command == "changed" else count_checked(args)
    except (InputError, ValueError, RuntimeError) as error:
        print(f"eco drc windows: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
