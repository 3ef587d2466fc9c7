#!/usr/bin/env python3
# ============================================================================
# pins.py
# Pin order and positions along the partition spine edge
# ============================================================================

import bisect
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
LAYER_REPEAT_COST = 0.1


def bus_and_bit(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def order_group(ports, patterns, taken):
    """Ports of one group: by pattern order, then by port name, then bit upwards."""
    ordered = []
    for pattern in patterns:
        matched = [p for p in ports if p["name"] not in taken and fnmatch.fnmatchcase(bus_and_bit(p["name"])[0], pattern)]
        matched.sort(key=lambda p: bus_and_bit(p["name"]))
        for port in matched:
            taken.add(port["name"])
        ordered.extend(matched)
    return ordered


def strap_bands(settings, core):
    """M6 supply straps, which pins on M6 keep clear of."""
    width = settings.number("PDN_M6_WIDTH")
    spacing = settings.number("PDN_M6_SPACING")
    pitch = settings.number("PDN_M6_PITCH")
    start = core[1] + settings.number("PDN_M6_OFFSET")
    bands = []
    while start < core[3]:
        bands.append((start - CLEARANCE, start + 2 * width + spacing + CLEARANCE))
        start += pitch
    return bands


class Tracks:
    def __init__(self, positions, blocked):
        self.free = sorted(y for y in positions if not any(low <= y <= high for low, high in blocked))
        self.used = []

    def clear_of_used(self, y, minimum):
        index = bisect.bisect_left(self.used, y)
        neighbours = self.used[max(0, index - 1):index + 1]
        return all(abs(y - other) >= minimum for other in neighbours)

    def nearest(self, y, minimum, floor):
        """The free track above floor closest to y that keeps the spacing to placed pins."""
        start = bisect.bisect_right(self.free, floor + 1e-6)
        above = max(start, bisect.bisect_left(self.free, y))
        below = above - 1
        while below >= start or above < len(self.free):
            down = self.free[below] if below >= start else None
            up = self.free[above] if above < len(self.free) else None
            if up is None or (down is not None and y - down <= up - y):
                candidate = down
                below -= 1
            else:
                candidate = up
                above += 1
            if self.clear_of_used(candidate, minimum):
                return candidate
        return None

    def take(self, y):
        bisect.insort(self.used, y)


def spread(ports, low, high):
    pitch = (high - low) / len(ports)
    return [low + (index + 0.5) * pitch for index in range(len(ports))]


def main():
    settings_path, edge_path, csv_path, tcl_path = sys.argv[1:5]
    settings = Settings(settings_path)
    with open(edge_path) as handle:
        edge = json.load(handle)
    if settings.text("PIN_EDGE") != "east":
        raise SystemExit("pins: the partition is drawn with its pins on the east edge")

    ports = edge["ports"]
    taken = set()
    lower = [p for group in settings.groups("PIN_LOWER_GROUPS") for p in order_group(ports, group, taken)]
    middle = [p for group in settings.groups("PIN_MIDDLE_GROUPS") for p in order_group(ports, group, taken)]
    upper = [p for group in settings.groups("PIN_UPPER_GROUPS") for p in order_group(ports, group, taken)]
    missing = [p["name"] for p in ports if p["name"] not in taken]
    if missing:
        raise SystemExit("pins: ports in no group: %s" % " ".join(missing))

    # Bands: candidate side in the lower half, replay side in the upper half,
    # clock, control and scan centred between them
    die = edge["die"]
    corner = settings.number("PIN_CORNER_SPACE")
    centre = (die[1] + die[3]) / 2
    middle_pitch = settings.number("PIN_MIDDLE_PITCH")
    middle_low = centre - len(middle) * middle_pitch / 2
    middle_high = centre + len(middle) * middle_pitch / 2
    wanted = (spread(lower, die[1] + corner, middle_low)
              + spread(middle, middle_low, middle_high)
              + spread(upper, middle_high, die[3] - corner))
    ordered = lower + middle + upper

    layers = settings.words("PIN_LAYERS")
    blocked = {"M6": strap_bands(settings, edge["core"])}
    tracks = {layer: Tracks(edge["tracks"][layer], blocked.get(layer, [])) for layer in layers}
    pitches = {layer: edge["tracks"][layer][1] - edge["tracks"][layer][0] for layer in layers}

    # Each pin takes the nearest track above the previous pin; the layers
    # alternate unless one of them is blocked there by a strap
    rows = []
    floor = die[1]
    previous = None
    for index, (port, y) in enumerate(zip(ordered, wanted)):
        choices = []
        for layer in layers:
            candidate = tracks[layer].nearest(y, 2 * pitches[layer] - 1e-6, floor)
            if candidate is not None:
                repeat = LAYER_REPEAT_COST if layer == previous else 0.0
                choices.append((abs(candidate - y) + repeat, layer, candidate))
        if not choices:
            raise SystemExit("pins: no free track for %s" % port["name"])
        _, layer, placed = min(choices)
        tracks[layer].take(placed)
        rows.append((index, port["name"], port["direction"], layer, die[2], placed))
        floor = placed
        previous = layer

    # The order along the edge must survive the snapping to tracks
    heights = [row[5] for row in rows]
    if heights != sorted(heights) or len(set(heights)) != len(heights):
        raise SystemExit("pins: snapping to tracks broke the pin order")

    with open(csv_path, "w", newline="") as handle:
        handle.write("# pin_order.csv, written by flow/part/pins.py\n")
        writer = csv.writer(handle)
        writer.writerow(["order", "port", "direction", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row[0], row[1], row[2], row[3], "%.3f" % row[4], "%.3f" % row[5]])

    with open(tcl_path, "w") as handle:
        for row in rows:
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n"
                         % (row[1], row[3], row[4], row[5]))
    print("pins: %d placed, %d lower, %d middle, %d upper" % (len(rows), len(lower), len(middle), len(upper)))


if __name__ == "__main__":
    main()
