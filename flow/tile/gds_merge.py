#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# Tile GDS from the final DEF, kit cells and partitions
# ============================================================================

import argparse
import glob
import os
import re
import sys
import tempfile

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from tcl_settings import Settings  # noqa: E402


def read_def(settings, def_path, block_lefs):
    """Read the DEF with the platform's layer map, the flow's LEFs and the blocks' abstracts."""
    platform = settings.text("PLATFORM_DIR")
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, settings.text("TECH_LEF"))]
    lefs += [os.path.join(lef_dir, settings.text("CELL_LEF_PATTERN") % flavour)
             for flavour in settings.words("VT_FLAVOURS")]
    lefs += [os.path.join(lef_dir, macro + ".lef") for macro in settings.words("MACRO_MASTERS")]
    lefs += [os.path.abspath(path) for path in block_lefs]

    # The technology file names its LEF relative to the DEF's folder, which
    # would drop the vias with only a warning, so the LEFs are given here.
    technology = db.Technology()
    technology.load(glob.glob(os.path.join(platform, "KLayout", "*.lyt"))[0])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def add_block(layout, gds_path, block_name, scratch):
    """Fill the block's cell with its own GDS, sharing the kit's cells with the top."""
    block = db.Layout()
    block.read(gds_path)
    if not block.has_cell(block_name):
        sys.exit(f"gds: {gds_path} has no cell {block_name}")

    # A kit cell that the top already holds drawn is emptied in the block's
    # copy, so that the merge adds nothing to it. Any other cell whose name
    # the top already uses, such as a via of another size, is renamed.
    renamed = 0
    for cell in list(block.each_cell()):
        if cell.name == block_name or not layout.has_cell(cell.name):
            continue
        own = layout.cell(cell.name)
        if not own.is_empty() and not cell.name.startswith("VIA"):
            cell.clear()
        else:
            cell.name = f"{block_name}_{cell.name}"
            renamed += 1

    # Cells of the same name merge on reading, so the block's top cell takes
    # its drawing into the emptied abstract
    path = os.path.join(scratch, f"{block_name}.gds")
    block.write(path)
    layout.read(path)
    return renamed


def main():
    parser = argparse.ArgumentParser(description="Tile GDS from the final DEF, kit cells and partitions")
    parser.add_argument("--settings", required=True, help="flow settings of the tile")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS of a hardened block, in the same order")
    parser.add_argument("--block-settings", action="append", default=[],
                        help="flow settings of a hardened block, for the macros that it keeps as black boxes")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()
    if len(args.block_lef) != len(args.block_gds):
        sys.exit("gds: give one GDS for each block abstract")

    settings = Settings(args.settings)
    top_name = settings.text("DESIGN")
    gds_files = sorted(glob.glob(os.path.join(settings.text("PLATFORM_DIR"), "gds", "*.gds")))
    if not gds_files:
        sys.exit("no cell GDS in the platform")

    layout = read_def(settings, args.def_path, args.block_lef)
    top = layout.cell(top_name)

    # Cells made from LEF are emptied, except the vias of the DEF, and the
    # kit's cells take their drawn shapes
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    # Blocks, each named by its abstract's macro
    with tempfile.TemporaryDirectory() as scratch:
        for lef, gds in zip(args.block_lef, args.block_gds):
            with open(lef) as handle:
                names = re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M)
            for name in names:
                renamed = add_block(layout, gds, name, scratch)
                print(f"gds: {name} from {gds}, {renamed} of its cells renamed")

    # Only the tree under the top is kept
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(layout.cell(top_name))

    # Cells without a drawing
    # The kit's SRAMs ship no GDS: inside the blocks they stay empty and are
    # judged as black boxes at their pins. Any other empty cell is a fault.
    macros = set(settings.words("MACRO_MASTERS"))
    for path in args.block_settings:
        macros |= set(Settings(path).words("MACRO_MASTERS"))
    empty = sorted({re.sub(r"\$\d+$", "", cell.name) for cell in merged.each_cell()
                    if cell.is_empty() and cell.name != top_name})
    missing = [name for name in empty if name not in macros]
    for name in empty:
        print(f"gds: {name} has no drawing" + ("" if name in missing else ", kept as a black box"))
    if missing:
        sys.exit(f"gds: {len(missing)} cells without a drawing")

    # Port labels
    # The platform's layer map draws pins on the PIN datatype and labels on
    # the LABEL one, which the kit's checks read, so nothing is copied.
    top = merged.cell(top_name)
    labels = sum(1 for index in merged.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
    print(f"gds: {labels} port labels, {sum(1 for _ in top.each_inst())} instances")

    # Fixed dates
    # GDS records the time of writing in its library and structure
    # headers. Zero dates let a rebuild reproduce the file byte for byte.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)


if __name__ == "__main__":
    main()
