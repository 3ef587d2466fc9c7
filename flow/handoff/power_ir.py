#!/usr/bin/env python3
# ============================================================================
# power_ir.py
# Power, static IR drop and bump plan of both levels
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, "scripts")
sys.path.insert(0, "flow/common")
from bump_sources import BLOCK, block_text, feed_points  # noqa: E402
from tcl_settings import Settings  # noqa: E402

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([0-9.]+)\s*%")


def fail(message):
    print(f"power and IR drop: FAIL: {message}")
    sys.exit(1)


def load_json(path):
    if not os.path.exists(path):
        fail(f"no sign-off report {path}")
    with open(path) as handle:
        return json.load(handle)


def load_toml(path):
    if not os.path.exists(path):
        fail(f"no configuration {path}")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        fail(f"{path} has no figure {name}")
    return float(value)


def rail_drops(report, path):
    """Drop in % of the supply on each rail, from the IR check's items."""
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path} has no IR drop check")
    drops = {}
    for item in check.get("items", []):
        for rail in RAILS:
            if item.get("name") == f"drop/{rail}":
                found = DROP.match(item.get("text", ""))
                if found:
                    drops[rail] = float(found.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{path} has no IR drop on {', '.join(missing)}")
    return drops


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--part-limits", required=True)
    parser.add_argument("--tile-limits", required=True)
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--tile-plan", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Sign-off figures
    levels = []
    for name, report_path, limits_path in (("plb_part", arguments.part_report, arguments.part_limits),
                                           ("plb_tile", arguments.tile_report, arguments.tile_limits)):
        report = load_json(report_path)
        limit = load_toml(limits_path).get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit, (int, float)) or limit <= 0:
            fail(f"{limits_path} has no ir_drop_pct")
        levels.append({
            "name": name,
            "power": figure(report, "power_mw", report_path),
            "drops": rail_drops(report, report_path),
            "limit": float(limit),
            "verdict": f"{report.get('verdict', 'none')}, IR {report['checks']['ir'].get('status', 'none')}",
        })

    config = load_toml(arguments.tile_config)
    partition_load = config.get("power", {}).get("macro_mw", {}).get("plb_part")
    if not isinstance(partition_load, (int, float)) or partition_load <= 0:
        fail(f"{arguments.tile_config} has no power.macro_mw.plb_part")

    # Bump plan against the feed points of the tile's grid check
    settings = Settings(arguments.tile_settings)
    if not os.path.exists(arguments.tile_plan):
        fail(f"no floorplan plan {arguments.tile_plan}")
    with open(arguments.tile_plan) as handle:
        width, height = json.load(handle)["die"]
    points = feed_points(settings, width, height)
    with open(arguments.tile_config) as handle:
        found = BLOCK.search(handle.read())
    if not found or found.group(0) != block_text(points):
        fail(f"the feed points in {arguments.tile_config} differ from the bump plan")

    columns = int(settings.number("BUMP_COLUMNS"))
    pitch_x = settings.number("BUMP_PITCH_X")
    pitch_y = settings.number("BUMP_PITCH_Y")
    offset_y = settings.number("BUMP_OFFSET_Y")
    pad = settings.number("BUMP_PAD")
    fingers = int(settings.number("PDN_M9_FINGERS"))
    finger_pitch = settings.number("PDN_M9_FINGER_PITCH")
    feeds = [float(word) for word in settings.words("BUMP_FEEDS")]
    first = (width - (columns - 1) * pitch_x) / 2.0
    rows = []
    y = offset_y
    while y + pad / 2.0 <= height:
        rows.append(y)
        y += pitch_y

    lines = [
        "..",
        "   Generated by flow/handoff/power_ir.py (make handoff) from the sign-off",
        "   reports of both levels, their limits and the tile's bump plan. Do not edit.",
        "",
        "Power and static IR drop",
        "========================",
        "",
        "The figures below come from the sign-off command's power and IR drop checks",
        "of each level, at SS on the testbench's sustained workload. The SRAM models",
        "are typical only, so every figure is an estimate. The tile's figure covers",
        "the whole tile, and its grid is loaded with each partition at",
        f"{partition_load:g} mW.",
        "",
    ]
    table = []
    for level in levels:
        table.append([level["name"], f"{level['power']:.1f}", f"{level['drops']['VDD']:.2f}",
                      f"{level['drops']['VSS']:.2f}", f"{level['limit']:.2f}", level["verdict"]])
    total_limit = sum(level["limit"] for level in levels)
    sums = {rail: sum(level["drops"][rail] for level in levels) for rail in RAILS}
    table.append(["sum", "", f"{sums['VDD']:.2f}", f"{sums['VSS']:.2f}", f"{total_limit:.2f}", ""])
    lines += simple_table(["Level", "Power mW", "VDD drop %", "VSS drop %", "Limit %", "Sign-off run"], table)
    verdict = all(sums[rail] <= total_limit for rail in RAILS)
    lines += [
        "",
        f"The drops of the two levels add up to {max(sums.values()):.2f}% of the supply on the worse rail,",
        f"against the {total_limit:g}% shared out as {levels[0]['limit']:g}% in the partition and",
        f"{levels[1]['limit']:g}% in the tile: {'met' if verdict else 'NOT MET'}.",
        "",
        "Bump plan",
        "=========",
        "",
        f"The tile's grid expects {pad:g} um bumps in {columns} columns {pitch_x:g} um apart and",
        f"rows {pitch_y:g} um apart, in R0. Under each bump it is fed at {fingers * len(feeds)} points,",
        f"{len(feeds)} along each of {fingers} M9 straps {finger_pitch:g} um apart (offsets",
        f"{', '.join(f'{feed:g}' for feed in feeds)} um from the bump centre). The columns are listed below.",
        "",
    ]
    bump_rows = []
    for column in range(columns):
        net = "VSS" if column % 2 else "VDD"
        bump_rows.append([str(column), f"{first + column * pitch_x:.3f}", net, str(len(rows))])
    lines += simple_table(["Column", "x (um)", "Net", "Bumps"], bump_rows)
    lines += [
        "",
        f"Every column has bumps at y = {', '.join(f'{row:g}' for row in rows)} um, which gives",
        f"{len(points['VDD'])} feed points on VDD and {len(points['VSS'])} on VSS, as the tile's",
        "sign-off configuration lists them.",
    ]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power and IR drop: wrote {arguments.out}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
