#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Partition outline and macro block from the netlist inventory
# ============================================================================

import json
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from tcl_settings import Settings  # noqa: E402


def snap_up(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_nearest(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


def facing(master_side, wanted_side):
    # The kit's macros are symmetric in Y, so MY turns the pin edge around
    return "R0" if master_side == wanted_side else "MY"


def plan_block(settings, inventory, core):
    """Place the two macro columns against the outer edge, centred in height."""
    outer = sorted((m for m in inventory["macros"] if m["master"] == settings.text("MACRO_OUTER_MASTER")),
                   key=lambda m: m["name"])
    inner = sorted((m for m in inventory["macros"] if m["master"] == settings.text("MACRO_INNER_MASTER")),
                   key=lambda m: m["name"])
    if len(outer) + len(inner) != len(inventory["macros"]):
        raise SystemExit("floorplan: a macro of neither column master is in the netlist")
    if not outer or not inner:
        raise SystemExit("floorplan: a macro column is empty")

    site = inventory["site_width"]
    halo_x = settings.number("MACRO_HALO_X")
    halo_y = settings.number("MACRO_HALO_Y")
    gap = settings.number("MACRO_STACK_GAP")
    stack = max(sum(m["height"] for m in column) + gap * (len(column) - 1) for column in (outer, inner))
    core_lx, core_ly, core_ux, core_uy = core

    # Columns from the outer edge: outer macros, channel, inner macros
    outer_x = core_lx
    outer_width = max(m["width"] for m in outer)
    inner_x = snap_up(outer_x + outer_width + settings.number("MACRO_CHANNEL"), site, core_lx)
    inner_width = max(m["width"] for m in inner)

    # Centred in height, on a step that keeps the macro pins on the M4 tracks
    # and the halo edges on row boundaries
    bottom = snap_nearest(core_ly + (core_uy - core_ly - stack) / 2, settings.number("MACRO_Y_STEP"))

    placements = []
    for column, x, wanted in ((outer, outer_x, "east"), (inner, inner_x, "west")):
        y = bottom
        for macro in column:
            placements.append({"name": macro["name"], "x": round(x, 4), "y": round(y, 4),
                               "orient": facing(macro["pin_side"], wanted),
                               "width": macro["width"], "height": macro["height"]})
            y += macro["height"] + gap

    # Areas left without rows: the outer column's halo lies outside the core
    keepout = (outer_width + halo_x) * (stack + 2 * halo_y)
    keepout += (inner_width + 2 * halo_x) * (stack + 2 * halo_y)
    channel = inner_x - halo_x - (outer_x + outer_width + halo_x)
    return placements, keepout, channel, stack


def estimate_taps(settings, inventory, core, stack):
    row_height = inventory["row_height"]
    width = core[2] - core[0]
    rows = round((core[3] - core[1]) / row_height)
    macro_rows = math.ceil((stack + 2 * settings.number("MACRO_HALO_Y")) / row_height)
    per_row = 2 + math.floor(width / settings.number("TAP_DISTANCE"))
    taps = rows * per_row + macro_rows * 2
    return taps * inventory["tap_width"] * row_height


def main():
    settings_path, inventory_path, tcl_path, json_path = sys.argv[1:5]
    settings = Settings(settings_path)
    with open(inventory_path) as handle:
        inventory = json.load(handle)
    if settings.text("MACRO_EDGE") != "west":
        raise SystemExit("floorplan: the macro block is drawn for the west edge only")

    target = settings.number("UTILIZATION_TARGET") / 100.0
    reserve = settings.number("GROWTH_RESERVE")
    ratio = settings.number("ASPECT_RATIO")
    step = settings.number("DIE_WIDTH_STEP")
    margin_x = settings.number("CORE_MARGIN_X")
    margin_y = settings.number("CORE_MARGIN_Y")
    row_height = inventory["row_height"]
    scan_area = inventory["cell_area"] + inventory["scan_growth"]

    # Smallest die of the given ratio whose rows hold the grown netlist
    width = snap_up(math.sqrt(scan_area / target * ratio) / ratio, step)
    while True:
        rows = round((ratio * width - 2 * margin_y) / row_height)
        height = 2 * margin_y + rows * row_height
        core = (margin_x, margin_y, width - margin_x, height - margin_y)
        placements, keepout, channel, stack = plan_block(settings, inventory, core)
        row_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout
        tap_area = estimate_taps(settings, inventory, core, stack)
        utilization = (scan_area + tap_area) * (1 + reserve) / row_area
        if utilization <= target:
            break
        width += step

    # Frozen outline: the sizing above is kept in the plan, so that a netlist
    # that no longer fits the frozen outline shows in its estimate.
    sized = {"die": [round(width, 3), round(height, 3)], "utilization_estimate": round(100 * utilization, 2)}
    if "FROZEN_DIE" in settings.values:
        width, height = (float(word) for word in settings.words("FROZEN_DIE"))
        core = (margin_x, margin_y, width - margin_x, height - margin_y)
        placements, keepout, channel, stack = plan_block(settings, inventory, core)
        row_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout
        tap_area = estimate_taps(settings, inventory, core, stack)
        utilization = (scan_area + tap_area) * (1 + reserve) / row_area

    with open(tcl_path, "w") as handle:
        handle.write("initialize_floorplan -site %s -die_area {0 0 %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f}\n"
                     % (settings.text("SITE"), width, height, *core))
        for macro in placements:
            handle.write("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact\n"
                         % (macro["name"], macro["x"], macro["y"], macro["orient"]))

    plan = {"die": [round(width, 3), round(height, 3)], "core": [round(v, 3) for v in core],
            "row_area_estimate": round(row_area, 1), "tap_area_estimate": round(tap_area, 1),
            "utilization_estimate": round(100 * utilization, 2), "channel_rows_width": round(channel, 3),
            "macros": placements, "sized": sized}
    with open(json_path, "w") as handle:
        json.dump(plan, handle, indent=2)
    print("floorplan: die %.3f x %.3f um, estimated utilization %.1f %%" % (width, height, 100 * utilization))
    if "FROZEN_DIE" in settings.values:
        print("floorplan: frozen outline; sized for this netlist %.3f x %.3f um" % tuple(sized["die"]))


if __name__ == "__main__":
    main()
