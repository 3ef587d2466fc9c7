#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Tile outline and partition places from the partition abstract
# ============================================================================

import json
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from tcl_settings import Settings  # noqa: E402


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    settings_path, inventory_path, tcl_path, json_path = sys.argv[1:5]
    settings = Settings(settings_path)
    with open(inventory_path) as handle:
        inventory = json.load(handle)

    places = settings.groups("PARTITION_PLACES")
    found = sorted(inventory["instances"])
    wanted = sorted(place[0] for place in places)
    if found != wanted:
        raise SystemExit("floorplan: partitions %s in the netlist, %s in the settings" % (found, wanted))

    width = inventory["partition"]["width"]
    height = inventory["partition"]["height"]
    row_height = inventory["row_height"]

    # Height: two partitions and the channel, the north pair on its pin grid
    north_y = snap_up(height + settings.number("CHANNEL_TARGET"), settings.number("PARTITION_Y_STEP"))
    channel = north_y - height
    if channel > settings.number("CHANNEL_LIMIT"):
        raise SystemExit("floorplan: channel of %.3f um is over the limit" % channel)
    die_height = snap_up(north_y + height, row_height)

    # Width: the narrowest die within the height-over-width range that still
    # holds the bump plan's columns with their outer pads
    bump_width = ((settings.number("BUMP_COLUMNS") - 1) * settings.number("BUMP_PITCH_X")
                  + settings.number("BUMP_PAD"))
    die_width = snap_up(max(die_height / settings.number("ASPECT_MAX"), bump_width),
                        settings.number("DIE_WIDTH_STEP"))
    aspect = die_height / die_width
    spine = die_width - 2 * width
    if not settings.number("ASPECT_MIN") <= aspect <= settings.number("ASPECT_MAX"):
        raise SystemExit("floorplan: height over width %.3f is out of range" % aspect)
    if spine <= 0:
        raise SystemExit("floorplan: no room for the spine")

    placements = []
    for name, row, side in places:
        x = 0.0 if side == "west" else die_width - width
        y = 0.0 if row == "south" else north_y
        orient = settings.text("WEST_ORIENTATION") if side == "west" else settings.text("EAST_ORIENTATION")
        placements.append({"name": name, "row": row, "side": side, "orient": orient,
                           "box": [round(x, 4), round(y, 4), round(x + width, 4), round(y + height, 4)]})

    # The outline follows from the partition's, and is frozen with it
    if "FROZEN_DIE" in settings.values:
        frozen = [float(word) for word in settings.words("FROZEN_DIE")]
        if [round(die_width, 3), round(die_height, 3)] != frozen:
            raise SystemExit("floorplan: die %.3f x %.3f um differs from the frozen %.3f x %.3f um"
                             % (die_width, die_height, *frozen))

    with open(tcl_path, "w") as handle:
        handle.write("initialize_floorplan -site %s -die_area {0 0 %.3f %.3f} -core_area {0 0 %.3f %.3f}\n"
                     % (settings.text("SITE"), die_width, die_height, die_width, die_height))
        handle.write("source $PLATFORM_DIR/openRoad/make_tracks.tcl\n")
        for place in placements:
            handle.write("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s\n"
                         % (place["name"], place["box"][0], place["box"][1], place["orient"]))

    plan = {"die": [round(die_width, 3), round(die_height, 3)], "aspect": round(aspect, 4),
            "bump_width": round(bump_width, 3),
            "spine": [round(width, 3), round(die_width - width, 3)], "channel": round(channel, 3),
            "partitions": placements}
    with open(json_path, "w") as handle:
        json.dump(plan, handle, indent=2)
    print("floorplan: die %.3f x %.3f um, height over width %.3f, spine %.3f um, channel %.3f um"
          % (die_width, die_height, aspect, spine, channel))


if __name__ == "__main__":
    main()
