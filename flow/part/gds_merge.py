#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# Partition GDS from the final DEF and the kit's cells
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from tcl_settings import Settings  # noqa: E402


def read_def(settings, def_path):
    """Read the DEF with the platform's layer map and the LEFs of the flow."""
    platform = settings.text("PLATFORM_DIR")
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, settings.text("TECH_LEF"))]
    lefs += [os.path.join(lef_dir, settings.text("CELL_LEF_PATTERN") % flavour)
             for flavour in settings.words("VT_FLAVOURS")]
    lefs += [os.path.join(lef_dir, macro + ".lef") for macro in settings.words("MACRO_MASTERS")]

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


def merge(layout, top_name, gds_files):
    """Swap the LEF views of the cells for their drawn layout."""
    top = layout.cell(top_name)

    # Cells made from LEF are emptied, except the vias of the DEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Cells of the same name take the drawn shapes
    for path in gds_files:
        layout.read(path)

    # Only the tree under the top is kept
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)
    return merged


def main():
    parser = argparse.ArgumentParser(description="Partition GDS from the final DEF and the kit's cells")
    parser.add_argument("--settings", required=True, help="flow settings of the level")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    settings = Settings(args.settings)
    top_name = settings.text("DESIGN")
    gds_files = sorted(glob.glob(os.path.join(settings.text("PLATFORM_DIR"), "gds", "*.gds")))
    if not gds_files:
        sys.exit("no cell GDS in the platform")

    layout = merge(read_def(settings, args.def_path), top_name, gds_files)

    # Cells without a drawing
    # The kit's SRAMs ship no GDS: they stay empty and are judged as black
    # boxes at their pins. Any other empty cell is a fault.
    macros = settings.words("MACRO_MASTERS")
    empty = sorted({re.sub(r"\$\d+$", "", cell.name) for cell in layout.each_cell()
                    if cell.is_empty() and cell.name != top_name})
    missing = [name for name in empty if name not in macros]
    for name in empty:
        print(f"gds: {name} has no drawing" + ("" if name in missing else ", kept as a black box"))
    if missing:
        sys.exit(f"gds: {len(missing)} cells without a drawing")

    # Port labels
    # The platform's layer map already draws pins on the PIN datatype and
    # labels on the LABEL one, which the kit's checks read, so nothing is
    # copied.
    top = layout.cell(top_name)
    labels = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
    print(f"gds: {labels} port labels, {sum(1 for _ in top.each_inst())} instances")

    # Fixed dates
    # GDS records the time of writing in its library and structure
    # headers. Zero dates let a rebuild reproduce the file byte for byte.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
