#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Writes the tile's bump feed points into its sign-off configuration
# ============================================================================

import argparse
import json
import re
import sys

sys.path.insert(0, "flow/common")
from tcl_settings import Settings  # noqa: E402

BLOCK = re.compile(r"sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n", re.S)


def feed_points(settings, width, height):
    """Feed points by net: one per M9 strap under a pad, at each feed offset."""
    columns = int(settings.number("BUMP_COLUMNS"))
    pitch_x = settings.number("BUMP_PITCH_X")
    fingers = int(settings.number("PDN_M9_FINGERS"))
    finger_pitch = settings.number("PDN_M9_FINGER_PITCH")
    pitch_y = settings.number("BUMP_PITCH_Y")
    offset_y = settings.number("BUMP_OFFSET_Y")
    pad = settings.number("BUMP_PAD")
    feeds = [float(word) for word in settings.words("BUMP_FEEDS")]

    first = (width - (columns - 1) * pitch_x) / 2.0
    points = {"VDD": [], "VSS": []}
    for column in range(columns):
        centre = first + column * pitch_x
        net = "VSS" if column % 2 else "VDD"
        rows = []
        y = offset_y
        while y + pad / 2.0 <= height:
            rows.append(y)
            y += pitch_y
        for row in rows:
            for finger in range(fingers):
                x = centre + (finger - (fingers - 1) / 2.0) * finger_pitch
                for feed in feeds:
                    points[net].append((x, row + feed))
    return points


def block_text(points):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        entries = [f'["M9", {x:7.3f}, {y:6.1f}]' for x, y in points[net]]
        for start in range(0, len(entries), 5):
            lines.append("    " + ", ".join(entries[start:start + 5]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("plan", help="floorplan plan JSON with the die size")
    parser.add_argument("config", help="sign-off configuration of the tile")
    parser.add_argument("--write", action="store_true", help="replace the block instead of comparing")
    arguments = parser.parse_args()

    settings = Settings(arguments.settings)
    with open(arguments.plan) as handle:
        width, height = json.load(handle)["die"]
    text = block_text(feed_points(settings, width, height))

    with open(arguments.config) as handle:
        config = handle.read()
    found = BLOCK.search(config)
    if not found:
        print(f"bump sources: FAIL: no sources.VDD and sources.VSS block in {arguments.config}")
        return 1
    if arguments.write:
        with open(arguments.config, "w") as handle:
            handle.write(config[:found.start()] + text + config[found.end():])
        print(f"bump sources: wrote {text.count('M9')} feed points into {arguments.config}")
        return 0
    if found.group(0) != text:
        print(f"bump sources: FAIL: {arguments.config} differs from the bump plan")
        return 1
    print(f"bump sources: PASS: {text.count('M9')} feed points match the bump plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
