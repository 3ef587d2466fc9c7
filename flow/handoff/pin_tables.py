#!/usr/bin/env python3
# ============================================================================
# pin_tables.py
# Pin tables by interface from the frozen pin order
# ============================================================================

import argparse
import csv
import statistics
import sys

# Interfaces of each level by port name prefix, in the order of the tables
INTERFACES = {
    "plb_part": [
        ("Candidates", ("cand_", "slot_free")),
        ("Clock and reset", ("clk", "rst_n")),
        ("Configuration", ("cfg_",)),
        ("Status", ("stat_",)),
        ("Test", ("scan_",)),
        ("Replay", ("rpl_",)),
    ],
    "plb_tile": [
        ("Coordinate stream", ("crd_",)),
        ("Clock and reset", ("clk", "rst_n")),
        ("Force work", ("fw_",)),
        ("APB", ("apb_", "pclk", "presetn")),
        ("Test", ("scan_",)),
    ],
}

TOLERANCE = 0.0015


def read_lef(path):
    """Outline and the first shape of every signal pin: {name: (layer, x, y)}."""
    size = None
    pins = {}
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, layer = words[1], None
            elif words[0] == "USE" and name and words[1] in ("POWER", "GROUND"):
                name = None
            elif words[0] == "LAYER" and name:
                layer = words[1]
            elif words[0] == "RECT" and name and layer and name not in pins:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pins[name] = (layer, (x1 + x2) / 2.0, (y1 + y2) / 2.0)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None:
        sys.exit(f"pin tables: FAIL: no SIZE in {path}")
    return size, pins


def read_order(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(rows))


def edge_of(x, y, width, height):
    for edge, distance in (("west", x), ("east", width - x), ("south", y), ("north", height - y)):
        if abs(distance) < 0.2:
            return edge
    return None


def interface_of(level, port):
    for interface, prefixes in INTERFACES[level]:
        if any(port == prefix or port.startswith(prefix) for prefix in prefixes):
            return interface
    return None


def level_rows(level, order_path, lef_path):
    (width, height), shapes = read_lef(lef_path)
    order = read_order(order_path)
    faults = []
    groups = {}
    ranks = {}
    for row in order:
        port = row["port"]
        x, y = float(row["x_um"]), float(row["y_um"])
        edge = row.get("edge") or edge_of(x, y, width, height)
        interface = interface_of(level, port)
        if interface is None:
            faults.append(f"{port}: no interface")
            continue
        shape = shapes.get(port)
        if shape is None:
            faults.append(f"{port}: not in {lef_path}")
            continue
        layer, lef_x, lef_y = shape
        along_order = y if edge in ("west", "east") else x
        along_lef = lef_y if edge in ("west", "east") else lef_x
        if layer != row["layer"] or abs(along_order - along_lef) > TOLERANCE or edge_of(lef_x, lef_y, width, height) != edge:
            faults.append(f"{port}: {row['layer']} {x:.3f} {y:.3f} frozen, {layer} {lef_x:.3f} {lef_y:.3f} in the abstract")
        rank = ranks.get(edge, 0)
        ranks[edge] = rank + 1
        group = groups.setdefault((interface, edge), {"ranks": [], "layers": {}, "along": []})
        group["ranks"].append(int(row["order"]) if "order" in row else rank)
        group["layers"].setdefault(layer, []).append(along_lef)
        group["along"].append(along_lef)
    extra = set(shapes) - {row["port"] for row in order}
    faults.extend(f"{port}: in the abstract, not in the pin order" for port in sorted(extra))
    if faults:
        print(f"pin tables: FAIL: {level} abstract and frozen pin order differ:")
        for fault in faults[:20]:
            print(f"  {fault}")
        sys.exit(1)

    rows = []
    for interface, _ in INTERFACES[level]:
        for (name, edge), group in groups.items():
            if name != interface:
                continue
            pitches = []
            for positions in group["layers"].values():
                positions = sorted(positions)
                pitches.extend(b - a for a, b in zip(positions, positions[1:]))
            if pitches:
                pitch = f"{min(pitches):.3f} / {statistics.median(pitches):.3f}"
            else:
                pitch = "one pin a layer"
            rows.append([
                interface,
                edge,
                str(len(group["ranks"])),
                f"{min(group['ranks'])} to {max(group['ranks'])}",
                ", ".join(sorted(group["layers"])),
                f"{min(group['along']):.3f} to {max(group['along']):.3f}",
                pitch,
            ])
    return (width, height), rows


def list_table(rows):
    header = ["Interface", "Edge", "Pins", "Order", "Layers", "Span (um)", "Pitch, least / median (um)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-order", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--tile-order", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    (part_width, part_height), part_rows = level_rows("plb_part", arguments.part_order, arguments.part_lef)
    (tile_width, tile_height), tile_rows = level_rows("plb_tile", arguments.tile_order, arguments.tile_lef)

    lines = [
        "..",
        "   Generated by flow/handoff/pin_tables.py (make handoff) from",
        "   flow/part/pin_order.csv, flow/tile/pin_order.csv and the abstracts",
        "   of the hand-off set. Do not edit.",
        "",
        f"The partition ``plb_part`` ({part_width:g} x {part_height:g} um) has its pins in the",
        "order and places below, with the order counted from the south end of its east",
        "edge in R0. Pitch is the spacing between neighbouring pins on one layer.",
        "",
    ]
    lines += list_table(part_rows)
    lines += [
        "",
        f"The tile ``plb_tile`` ({tile_width:g} x {tile_height:g} um) has its pins as below, in",
        "R0, with the order counted along each edge as the frozen pin order lists it.",
        "",
    ]
    lines += list_table(tile_rows)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin tables: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
