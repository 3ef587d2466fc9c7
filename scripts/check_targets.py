#!/usr/bin/env python3
# ============================================================================
# check_targets.py
# Layout targets that sign-off does not judge
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "common"))
from tcl_settings import Settings  # noqa: E402

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 32.0

# Release 1.4 rebuilds the tile's clock tree within 2% of release 1.3's
# routed cells, counted as below (the top's 30,229 and four partitions of
# 23,744)
CELLS_BEFORE = 125205
CELLS_TOLERANCE_PCT = 2.0
SKEW_MAX_PS = 30.0
INSERTION_MAX_PS = 220.0
IR_DROP_MAX_PCT = {"plb_part": 1.0, "plb_tile": 2.0}
IR_DROP_TOTAL_MAX_PCT = 3.0

PARTITION_MASTER = "plb_part"
PARTITION_CLOCK = "clk"
PARTITIONS = 4
CLOCKS = {"plb_part": ["clk"], "plb_tile": ["clk", "pclk"]}
SLVT_SUFFIX = "_ASAP7_75t_SL"


class Unreadable(Exception):
    pass


# ============================================================================
# LEF and DEF
# ============================================================================


def read_lef(path, masters, sites):
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    name = None
    kind = None
    properties = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and name is None:
                kind = words[0]
                name = words[1]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": None}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "CLASS" and kind == "MACRO" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and kind == "MACRO" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and kind == "SITE":
                sites[name] = (float(words[1]), float(words[3]))


def kit_views(settings_path):
    settings = Settings(settings_path)
    lef_dir = os.path.join(settings.text("PLATFORM_DIR"), "lef")
    paths = [os.path.join(lef_dir, settings.text("TECH_LEF"))]
    for flavour in settings.words("VT_FLAVOURS"):
        paths.append(os.path.join(lef_dir, settings.text("CELL_LEF_PATTERN").replace("%s", flavour)))
    for macro in settings.words("MACRO_MASTERS"):
        paths.append(os.path.join(lef_dir, macro + ".lef"))
    masters = {}
    sites = {}
    for path in paths:
        read_lef(path, masters, sites)
    return masters, sites, settings


def read_def(path):
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise Unreadable(f"{path}: no distance units")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up)))
    declared_rows = len(re.findall(r"^ROW ", text, re.M))
    if declared_rows == 0 or declared_rows != len(rows):
        raise Unreadable(f"{path}: read {len(rows)} of {declared_rows} rows")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise Unreadable(f"{path}: no components")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unreadable component '{' '.join(words[:6])}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = None
        if place is not None:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components.append({"name": words[1], "master": words[2], "location": location})
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: read {len(components)} of {section.group(1)} components")
    return rows, components


def master_of(masters, name, path):
    if name not in masters:
        raise Unreadable(f"{path}: no LEF for master {name}")
    return masters[name]


def footprint(master, location):
    width, height = master["size"]
    x, y, orientation = location
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
            top = max(top, high)
        area += covered * (right - left)
    return area


# ============================================================================
# Targets from the layouts
# ============================================================================


def utilization(def_path, masters, sites, settings):
    rows, components = read_def(def_path)
    core = [math.inf, math.inf, -math.inf, -math.inf]
    for site, x, y, across, up in rows:
        if site not in sites:
            raise Unreadable(f"{def_path}: no LEF for site {site}")
        width, height = sites[site]
        core = [min(core[0], x), min(core[1], y), max(core[2], x + across * width), max(core[3], y + up * height)]

    # Macros with their halos, clipped to the core
    halo_x = settings.number("MACRO_HALO_X")
    halo_y = settings.number("MACRO_HALO_Y")
    blocked = []
    cell_area = 0.0
    for component in components:
        master = master_of(masters, component["master"], def_path)
        kind = master["class"]
        if kind.startswith("BLOCK"):
            if component["location"] is None:
                raise Unreadable(f"{def_path}: macro {component['name']} is not placed")
            left, bottom, right, top = footprint(master, component["location"])
            box = (max(left - halo_x, core[0]), max(bottom - halo_y, core[1]),
                   min(right + halo_x, core[2]), min(top + halo_y, core[3]))
            if box[2] > box[0] and box[3] > box[1]:
                blocked.append(box)
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cell_area += master["size"][0] * master["size"][1]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    if free <= 0 or cell_area <= 0:
        raise Unreadable(f"{def_path}: no free core area or no cells")
    return 100.0 * cell_area / free, f"{cell_area:.0f} um2 of cells over {free:.0f} um2"


def slvt_count(def_path, masters):
    rows, components = read_def(def_path)
    cells = 0
    slvt = 0
    for component in components:
        master = master_of(masters, component["master"], def_path)
        if master["class"] != "CORE" and not master["class"].startswith("CORE TIE"):
            continue
        cells += 1
        if component["master"].endswith(SLVT_SUFFIX):
            slvt += 1
    if cells == 0:
        raise Unreadable(f"{def_path}: no standard cells")
    return slvt, cells


def channels(tile_def, masters):
    rows, components = read_def(tile_def)
    boxes = []
    for component in components:
        if component["master"] != PARTITION_MASTER:
            continue
        if component["location"] is None:
            raise Unreadable(f"{tile_def}: partition {component['name']} is not placed")
        boxes.append((component["name"], footprint(master_of(masters, PARTITION_MASTER, tile_def),
                                                   component["location"])))
    if len(boxes) < 2:
        raise Unreadable(f"{tile_def}: {len(boxes)} partitions")

    # Partitions of one column face each other across a plain channel. The
    # gap between the columns is the spine, which holds the tile's logic.
    found = []
    for first, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[first + 1:]:
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                raise Unreadable(f"{tile_def}: partitions {name_a} and {name_b} overlap")
            if overlap_x > 0:
                lower, upper = sorted([(name_a, a), (name_b, b)], key=lambda item: item[1][1])
                found.append((f"{lower[0]} to {upper[0]}", upper[1][1] - lower[1][3]))
    if not found:
        raise Unreadable(f"{tile_def}: no two partitions share a column")
    return found


# ============================================================================
# Targets from reports
# ============================================================================

NUMBER = r"-?\d+(?:\.\d+)?"
CLOCK_TITLE = re.compile(r"Rising edge at the clock pins of registers and macros, late arrivals, no derates \(ps\):")
CLOCK_HEADING = re.compile(r"clock\s+sinks\s+earliest\s+latest\s+skew")
CLOCK_ROW = re.compile(rf"(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})")
CLOCK_PIN = re.compile(r"(earliest|latest)\s+\S+\s+\S+")
BLOCK_TITLE = re.compile(r"Clock pins of hardened blocks, late arrivals \(ps\):")
BLOCK_ROW = re.compile(rf"block\s+(\S+)\s+(\S+)\s+({NUMBER})")
LOAD_TITLE = re.compile(r"First loads of the clock ports, late arrivals \(ps\):")
LOAD_ROW = re.compile(rf"load\s+(\S+)\s+(\S+)\s+({NUMBER})")
MEAN_TITLE = re.compile(r"Mean arrival at the registers, those clocked apart included \(ps\):")
MEAN_ROW = re.compile(rf"mean\s+(\S+)\s+({NUMBER})")
APART_TITLE = re.compile(r"Registers clocked apart, late arrivals \(ps\):")
APART_ROW = re.compile(rf"apart\s+(\S+)\s+(\S+)\s+({NUMBER})")


def clock_figures(path, clocks):
    """Arrivals of each clock at its registers, at the pins of blocks and at
    the first loads of its port."""
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")

    # The report's own header ends at the first blank line
    start = lines.index("") if "" in lines else len(lines)
    figures = {}
    blocks = {}
    loads = {}
    means = {}
    apart = {}
    for number, line in enumerate(lines[start:], start + 1):
        text = line.strip()
        if not text or any(pattern.fullmatch(text) for pattern in (CLOCK_TITLE, CLOCK_HEADING, CLOCK_PIN, BLOCK_TITLE,
                                                            LOAD_TITLE, MEAN_TITLE, APART_TITLE)):
            continue
        mean = MEAN_ROW.fullmatch(text)
        away = APART_ROW.fullmatch(text)
        block = BLOCK_ROW.fullmatch(text)
        load = LOAD_ROW.fullmatch(text)
        row = CLOCK_ROW.fullmatch(text)
        if mean is not None:
            means[mean.group(1)] = float(mean.group(2))
        elif away is not None:
            apart.setdefault(away.group(1), []).append((away.group(2), float(away.group(3))))
        elif load is not None:
            loads.setdefault(load.group(1), []).append(float(load.group(3)))
        elif block is not None:
            blocks.setdefault(block.group(1), []).append((block.group(2), float(block.group(3))))
        elif row is not None:
            name, sinks, earliest, latest, skew = row.groups()
            figures[name] = {"sinks": int(sinks), "earliest": float(earliest), "latest": float(latest),
                             "skew": float(skew)}
        else:
            raise Unreadable(f"{path}:{number}: unread line '{text}'")
    for name in clocks:
        if name not in figures or figures[name]["sinks"] == 0:
            raise Unreadable(f"{path}: no arrivals of clock {name}")
        figures[name]["port_load"] = max(loads[name]) if name in loads else None
        figures[name]["mean"] = means.get(name)
        figures[name]["apart"] = apart.get(name, [])
    return figures, blocks


def ir_drop(path, name):
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != name:
        raise Unreadable(f"{path} is the report of {report.get('name')}, not {name}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Unreadable(f"{path}: no figure ir_drop_pct")
    return float(value)


# ============================================================================
# Main
# ============================================================================


class Table:
    def __init__(self):
        self.rows = []

    def measure(self, target, level, function):
        try:
            for measured, limit, passed, note in function():
                self.rows.append((target, level, measured, limit, "pass" if passed else "FAIL", note))
        except (Unreadable, OSError, ValueError, KeyError) as error:
            self.rows.append((target, level, "-", "-", "FAIL", str(error)))

    def failed(self):
        return any(row[4] != "pass" for row in self.rows)

    def text(self):
        lines = [f"{'target':<18}{'level':<22}{'measured':>12} {'limit':>18}  {'result':<7}note"]
        for row in self.rows:
            lines.append(f"{row[0]:<18}{row[1]:<22}{row[2]:>12} {row[3]:>18}  {row[4]:<7}{row[5]}")
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Layout targets that sign-off does not judge")
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--part-lef", required=True, help="the partition abstract")
    parser.add_argument("--part-clock", required=True, help="clock report of the partition")
    parser.add_argument("--tile-clock", required=True, help="clock report of the tile")
    parser.add_argument("--part-signoff", required=True, help="sign-off report.json of the partition")
    parser.add_argument("--tile-signoff", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--tile-name", default="plb_tile", help="name of the tile's sign-off run")
    parser.add_argument("--part-settings", default="flow/part/settings.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    table = Table()
    try:
        masters, sites, settings = kit_views(args.part_settings)
        read_lef(args.part_lef, masters, sites)
    except (Unreadable, OSError, ValueError) as error:
        table.rows.append(("views", "both", "-", "-", "FAIL", str(error)))
        masters, sites, settings = None, None, None

    if masters is not None:
        def partition_utilization():
            value, note = utilization(args.part_def, masters, sites, settings)
            limit = f"{UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f} %"
            yield f"{value:.1f} %", limit, abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, note

        def plain_channels():
            for name, gap in channels(args.tile_def, masters):
                yield f"{gap:.3f} um", f"<= {CHANNEL_MAX_UM:.0f} um", gap <= CHANNEL_MAX_UM, name

        def slvt_share(slvt, cells, what):
            share = 100.0 * slvt / cells
            return f"{share:.1f} %", f"<= {SLVT_MAX_PCT:.0f} %", share <= SLVT_MAX_PCT, f"{what}: {slvt} of {cells}"

        def partition_slvt():
            yield slvt_share(*slvt_count(args.part_def, masters), "cells")

        def tile_slvt():
            top_slvt, top_cells = slvt_count(args.tile_def, masters)
            part_slvt, part_cells = slvt_count(args.part_def, masters)
            rows, components = read_def(args.tile_def)
            copies = sum(1 for component in components if component["master"] == PARTITION_MASTER)
            yield slvt_share(top_slvt, top_cells, "top cells")
            yield slvt_share(top_slvt + copies * part_slvt, top_cells + copies * part_cells,
                             f"with {copies} partitions")

        def tile_cells():
            top_slvt, top_cells = slvt_count(args.tile_def, masters)
            part_slvt, part_cells = slvt_count(args.part_def, masters)
            rows, components = read_def(args.tile_def)
            copies = sum(1 for component in components if component["master"] == PARTITION_MASTER)
            total = top_cells + copies * part_cells
            change = 100.0 * (total - CELLS_BEFORE) / CELLS_BEFORE
            yield f"{total:,}", f"{CELLS_BEFORE:,} +- {CELLS_TOLERANCE_PCT:.0f} %", \
                abs(change) <= CELLS_TOLERANCE_PCT, f"{change:+.2f} % against release 1.3; top {top_cells:,}"

        table.measure("utilization", "partition", partition_utilization)
        table.measure("routed cells", "tile", tile_cells)
        table.measure("plain channel", "tile", plain_channels)
        table.measure("SLVT share", "partition", partition_slvt)
        table.measure("SLVT share", "tile", tile_slvt)

    def partition_clock():
        figures, blocks = clock_figures(args.part_clock, CLOCKS["plb_part"])
        for clock in CLOCKS["plb_part"]:
            skew = figures[clock]["skew"]
            insertion = figures[clock]["latest"]
            yield f"{skew:.1f} ps", f"<= {SKEW_MAX_PS:.0f} ps", skew <= SKEW_MAX_PS, f"{clock} skew"
            yield f"{insertion:.1f} ps", f"<= {INSERTION_MAX_PS:.0f} ps", insertion <= INSERTION_MAX_PS, \
                f"{clock} insertion"

    # The partition pins count at their arrival plus the partition's own
    # insertion delay, against which the top's tree is balanced.
    def tile_clock():
        figures, blocks = clock_figures(args.tile_clock, CLOCKS["plb_tile"])
        partition, unused = clock_figures(args.part_clock, CLOCKS["plb_part"])
        # The partition's arrivals start at its clock port with a modelled
        # driver, and the tile's arrival at the partition pin already holds
        # the tile's own, so the insertion counts from the port's first load
        port_load = partition[PARTITION_CLOCK]["port_load"]
        if port_load is None:
            raise Unreadable(f"{args.part_clock}: no arrival at the first load of the {PARTITION_CLOCK} port")
        insertion = partition[PARTITION_CLOCK]["latest"] - port_load
        for clock in CLOCKS["plb_tile"]:
            earliest = figures[clock]["earliest"]
            latest = figures[clock]["latest"]
            pins = blocks.get(clock, [])
            if clock == PARTITION_CLOCK and len(pins) != PARTITIONS:
                raise Unreadable(f"{args.tile_clock}: {len(pins)} partition clock pins, not {PARTITIONS}")
            for pin, arrival in pins:
                earliest = min(earliest, arrival + insertion)
                latest = max(latest, arrival + insertion)
            skew = latest - earliest
            apart = figures[clock]["apart"]
            note = f"{clock} skew" + (f", partition pins at +{insertion:.1f} ps" if pins else "") \
                + (f", {len(apart)} registers clocked apart left out" if apart else "")
            yield f"{skew:.1f} ps", f"<= {SKEW_MAX_PS:.0f} ps", skew <= SKEW_MAX_PS, note

            # Registers clocked apart on purpose stay within the skew
            # target of the mean of all registers
            if apart:
                mean = figures[clock]["mean"]
                if mean is None:
                    raise Unreadable(f"{args.tile_clock}: no mean arrival of clock {clock}")
                pin, arrival = max(apart, key=lambda item: abs(item[1] - mean))
                offset = arrival - mean
                yield f"{offset:+.1f} ps", f"<= {SKEW_MAX_PS:.0f} ps off", abs(offset) <= SKEW_MAX_PS, \
                    f"{clock} registers clocked apart, farthest from the mean of {len(apart)}: {pin}"

    table.measure("clock tree", "partition", partition_clock)
    table.measure("clock tree", "tile", tile_clock)

    drops = {}

    def drop(path, level, name):
        def measure():
            value = ir_drop(path, name)
            drops[level] = value
            limit = IR_DROP_MAX_PCT[level]
            yield f"{value:.2f} %", f"<= {limit:.0f} %", value <= limit, path
        return measure

    def drop_total():
        if len(drops) != len(IR_DROP_MAX_PCT):
            raise Unreadable("needs the drop of both levels")
        total = sum(drops.values())
        yield f"{total:.2f} %", f"<= {IR_DROP_TOTAL_MAX_PCT:.0f} %", total <= IR_DROP_TOTAL_MAX_PCT, "levels added"

    table.measure("IR drop", "partition", drop(args.part_signoff, "plb_part", "plb_part"))
    table.measure("IR drop", "tile", drop(args.tile_signoff, "plb_tile", args.tile_name))
    table.measure("IR drop", "both", drop_total)

    verdict = "FAIL" if table.failed() else "PASS"
    text = table.text() + f"\n\ncheck targets: {verdict}\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if table.failed() else 0)


if __name__ == "__main__":
    main()
