#!/usr/bin/env python3
# ============================================================================
# pins.py
# Tile pin plan on the spine edges and channel
# ============================================================================

import csv
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from tcl_settings import Settings  # noqa: E402

BIT = re.compile(r"^(.*)\[(\d+)\]$")
CLEARANCE = 0.1


def bus_and_bit(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def order_group(ports, patterns, taken):
    """Ports of one group: by pattern order, then bit upwards."""
    ordered = []
    for pattern in patterns:
        matched = [p for p in ports if p["name"] not in taken
                   and fnmatch.fnmatchcase(bus_and_bit(p["name"])[0], pattern)]
        matched.sort(key=lambda p: bus_and_bit(p["name"]))
        for port in matched:
            taken.add(port["name"])
        ordered.extend(matched)
    return ordered


def strap_bands(settings, layer, low, high):
    """Supply straps of one layer across an edge, which pins keep clear of.
    Each set holds a VDD and a VSS strap, drawn from the core origin."""
    prefix = "PDN_%s_" % layer
    if prefix + "PITCH" not in settings.values:
        return []
    width = settings.number(prefix + "WIDTH")
    spacing = settings.number(prefix + "SPACING")
    pitch = settings.number(prefix + "PITCH")
    start = settings.number(prefix + "OFFSET")
    bands = []
    while start < high:
        if start + 2 * width + spacing > low:
            bands.append((start - CLEARANCE, start + width + CLEARANCE))
            bands.append((start + width + spacing - CLEARANCE, start + 2 * width + spacing + CLEARANCE))
        start += pitch
    return bands


def free_tracks(positions, low, high, bands):
    return [t for t in positions if low <= t <= high and not any(a <= t <= b for a, b in bands)]


def plan_edge(settings, edge, name, ordered, layers, low, high):
    """Share the pins of one edge among its layers by track count, then
    spread each layer's pins evenly over its free tracks."""
    free = {layer: free_tracks(edge["tracks"][layer], low, high, strap_bands(settings, layer, low, high))
            for layer in layers}
    total = sum(len(tracks) for tracks in free.values())
    counts = {layer: 0 for layer in layers}
    chosen = []
    for _ in ordered:
        layer = min(layers, key=lambda l: (counts[l] + 1) / len(free[l]))
        counts[layer] += 1
        chosen.append(layer)

    rows = []
    seen = {layer: 0 for layer in layers}
    for port, layer in zip(ordered, chosen):
        tracks = free[layer]
        if len(tracks) < 2 * counts[layer]:
            raise SystemExit("pins: %d pins on %s at the %s edge, %d free tracks"
                             % (counts[layer], layer, name, len(tracks)))
        index = int((seen[layer] + 0.5) * len(tracks) / counts[layer])
        seen[layer] += 1
        rows.append((port, layer, tracks[index]))
    print("pins: %s edge, %d pins on %d free tracks of %s" % (name, len(ordered), total, " ".join(layers)))
    return rows


def with_centre(ordered, centre):
    half = len(ordered) // 2
    return ordered[:half] + centre + ordered[half:]


def main():
    settings_path, edge_path, csv_path, tcl_path = sys.argv[1:5]
    settings = Settings(settings_path)
    with open(edge_path) as handle:
        edge = json.load(handle)

    ports = edge["ports"]
    taken = set()
    groups = {}
    for key in ("PIN_SOUTH_CENTRE", "PIN_NORTH_CENTRE"):
        groups[key] = order_group(ports, settings.words(key), taken)
    for key in ("PIN_SOUTH_GROUPS", "PIN_NORTH_GROUPS", "PIN_WEST_GROUPS"):
        groups[key] = [p for group in settings.groups(key) for p in order_group(ports, group, taken)]
    missing = [p["name"] for p in ports if p["name"] not in taken]
    if missing:
        raise SystemExit("pins: ports in no group: %s" % " ".join(missing))

    die = edge["die"]
    spine_low, spine_high = edge["spine"]
    channel_low, channel_high = edge["channel"]
    spine_margin = settings.number("PIN_SPINE_MARGIN")
    channel_margin = settings.number("PIN_CHANNEL_MARGIN")
    vertical = settings.words("PIN_VERTICAL_LAYERS")
    horizontal = settings.words("PIN_HORIZONTAL_LAYERS")

    plans = []
    for name, groups_key, centre_key, y in (("south", "PIN_SOUTH_GROUPS", "PIN_SOUTH_CENTRE", die[1]),
                                            ("north", "PIN_NORTH_GROUPS", "PIN_NORTH_CENTRE", die[3])):
        ordered = with_centre(groups[groups_key], groups[centre_key])
        for port, layer, x in plan_edge(settings, edge, name, ordered, vertical,
                                        spine_low + spine_margin, spine_high - spine_margin):
            plans.append((name, port, layer, x, y))
    for port, layer, y in plan_edge(settings, edge, "west", groups["PIN_WEST_GROUPS"], horizontal,
                                    channel_low + channel_margin, channel_high - channel_margin):
        plans.append(("west", port, layer, die[0], y))

    with open(csv_path, "w", newline="") as handle:
        handle.write("# pin_order.csv, written by flow/tile/pins.py\n")
        writer = csv.writer(handle)
        writer.writerow(["edge", "port", "direction", "layer", "x_um", "y_um"])
        for edge_name, port, layer, x, y in plans:
            writer.writerow([edge_name, port["name"], port["direction"], layer, "%.3f" % x, "%.3f" % y])

    with open(tcl_path, "w") as handle:
        for edge_name, port, layer, x, y in plans:
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n"
                         % (port["name"], layer, x, y))


if __name__ == "__main__":
    main()
