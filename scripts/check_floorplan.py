#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed partition against its floorplan and scan targets
# ============================================================================

import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "common"))
from tcl_settings import Settings  # noqa: E402

EPSILON = 1e-3
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# ============================================================================
# LEF and DEF reading
# ============================================================================


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.directions = {}
        self.signal_x = []


def read_lef(path, masters):
    master = None
    pin = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None:
                site = Master(words[1])
                masters["SITE " + site.name] = site
                master = site
            elif words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                use_signal = True
            elif pin is not None and words[0] == "DIRECTION":
                master.directions[pin] = words[1]
            elif pin is not None and words[0] == "USE":
                use_signal = words[1] == "SIGNAL"
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "RECT" and use_signal:
                master.signal_x.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None


def statements(lines):
    """DEF statements of one section, each a list of tokens up to its ';'."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


class Design:
    def __init__(self, path):
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        sections = {}
        current = None
        header = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                                "NONDEFAULTRULES", "GROUPS", "REGIONS", "SCANCHAINS", "FILLS"):
                    current = words[0]
                    sections[current] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                elif current:
                    sections[current].append(line)
                else:
                    header.append(line)

        for tokens in statements(header):
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.scale = float(tokens[3])
            elif tokens and tokens[0] == "DIEAREA":
                values = [float(t) / self.scale for t in tokens if re.match(r"^-?\d+$", t)]
                self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif tokens and tokens[0] == "ROW":
                x, y = float(tokens[3]) / self.scale, float(tokens[4]) / self.scale
                count_x, count_y = int(tokens[7]), int(tokens[9])
                step_x = float(tokens[11]) / self.scale
                self.rows.append((tokens[2], x, y, count_x, count_y, step_x))

        for tokens in statements(sections.get("COMPONENTS", [])):
            if not tokens or tokens[0] != "-":
                continue
            record = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    record["status"] = token
                    record["x"] = float(tokens[index + 2]) / self.scale
                    record["y"] = float(tokens[index + 3]) / self.scale
                    record["orient"] = tokens[index + 5]
            self.components[tokens[1]] = record

        for tokens in statements(sections.get("PINS", [])):
            if not tokens or tokens[0] != "-":
                continue
            record = {"layer": None, "x": None, "y": None, "direction": None, "use": "SIGNAL", "shape": None}
            for index, token in enumerate(tokens):
                if token == "LAYER":
                    record["layer"] = tokens[index + 1]
                    numbers = [float(t) / self.scale for t in tokens[index + 2:index + 10] if re.match(r"^-?\d+$", t)]
                    record["shape"] = numbers[:4]
                elif token in ("PLACED", "FIXED", "COVER"):
                    record["x"] = float(tokens[index + 2]) / self.scale
                    record["y"] = float(tokens[index + 3]) / self.scale
                elif token == "DIRECTION":
                    record["direction"] = tokens[index + 1]
                elif token == "USE":
                    record["use"] = tokens[index + 1]
            self.pins[tokens[1]] = record

        for tokens in statements(sections.get("NETS", [])):
            if not tokens or tokens[0] != "-":
                continue
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "(":
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                else:
                    index += 1
            self.nets[tokens[1]] = connections


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Checks
# ============================================================================


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, good, detail):
        print("%s %-14s %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def component_box(design, masters, name):
    record = design.components[name]
    master = masters[record["master"]]
    width, height = master.width, master.height
    if record["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (record["x"], record["y"], record["x"] + width, record["y"] + height)


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def check_utilization(checker, settings, design, masters, final):
    cell_area = 0.0
    for record in design.components.values():
        master = masters[record["master"]]
        if master.kind.startswith("BLOCK") or "SPACER" in master.kind or master.name.startswith(("FILLER", "DECAP")):
            continue
        cell_area += master.width * master.height
    row_area = 0.0
    for site, _, _, count_x, count_y, _ in design.rows:
        row_area += count_x * count_y * masters["SITE " + site].width * masters["SITE " + site].height
    measured = 100.0 * cell_area / row_area
    reserve = 0.0 if final else settings.number("GROWTH_RESERVE")
    projected = measured * (1.0 + reserve)
    target = settings.number("UTILIZATION_TARGET")
    tolerance = settings.number("UTILIZATION_TOLERANCE")
    checker.judge("utilization", abs(projected - target) <= tolerance,
                  "%.1f %% placed, %.1f %% with %.0f %% growth reserve, target %.0f +- %.0f"
                  % (measured, projected, 100 * reserve, target, tolerance))


def check_macros(checker, settings, design, masters):
    outer_master = settings.text("MACRO_OUTER_MASTER")
    inner_master = settings.text("MACRO_INNER_MASTER")
    halo_x = settings.number("MACRO_HALO_X")
    halo_y = settings.number("MACRO_HALO_Y")
    core_lx = design.die[0] + settings.number("CORE_MARGIN_X")
    core_centre = (design.die[1] + design.die[3]) / 2

    macros = [name for name, record in design.components.items() if masters[record["master"]].kind.startswith("BLOCK")]
    checker.judge("macro count", len(macros) == len(settings.words("MACRO_MASTERS")) * 2,
                  "%d macros" % len(macros))

    boxes = {}
    for name in macros:
        record = design.components[name]
        master = masters[record["master"]]
        box = component_box(design, masters, name)
        boxes[name] = box
        checker.judge("macro fixed", record["status"] in ("FIXED", "FIRM"),
                      "%s is %s" % (unescape(name), record["status"]))

        # Pin face after orientation: outer column inward, inner column to the channel
        middle = sorted(master.signal_x)[len(master.signal_x) // 2]
        drawn = "west" if middle < master.width / 2 else "east"
        mirrored = record["orient"] in ("FN", "S")
        facing = {"west": "east", "east": "west"}[drawn] if mirrored else drawn
        wanted = "east" if record["master"] == outer_master else "west"
        checker.judge("macro facing", record["master"] in (outer_master, inner_master) and facing == wanted,
                      "%s %s %s, pins face %s" % (unescape(name), record["master"], record["orient"], facing))

    outer = [boxes[n] for n in macros if design.components[n]["master"] == outer_master]
    inner = [boxes[n] for n in macros if design.components[n]["master"] == inner_master]
    if outer and inner:
        checker.judge("macro edge", all(abs(box[0] - core_lx) <= EPSILON for box in outer),
                      "outer column at x %.3f, core edge %.3f" % (min(box[0] for box in outer), core_lx))
        channel = min(box[0] for box in inner) - max(box[2] for box in outer)
        checker.judge("macro channel", channel >= settings.number("MACRO_CHANNEL") - EPSILON,
                      "%.3f um between the columns, at least %.3f" % (channel, settings.number("MACRO_CHANNEL")))
        centre = (min(box[1] for box in outer + inner) + max(box[3] for box in outer + inner)) / 2
        checker.judge("macro centred", abs(centre - core_centre) <= settings.number("MACRO_Y_STEP"),
                      "block centre %.3f, outline centre %.3f" % (centre, core_centre))

    # Keep-outs: no row and no standard cell within a halo of any macro
    bad_rows = 0
    for site, x, y, count_x, count_y, step_x in design.rows:
        row = (x, y, x + count_x * step_x, y + count_y * masters["SITE " + site].height)
        bad_rows += sum(1 for box in boxes.values()
                        if overlaps(row, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    checker.judge("macro halo", bad_rows == 0, "%d rows inside a %.2f x %.2f um halo" % (bad_rows, halo_x, halo_y))

    bad_cells = []
    for name, record in design.components.items():
        if name in boxes or record["x"] is None:
            continue
        cell = component_box(design, masters, name)
        for box in boxes.values():
            if overlaps(cell, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                bad_cells.append(unescape(name))
    checker.judge("macro keep-out", not bad_cells, "%d cells inside a halo %s" % (len(bad_cells), " ".join(bad_cells[:5])))


def check_pins(checker, settings, design, order_path):
    edge_x = design.die[2] if settings.text("PIN_EDGE") == "east" else design.die[0]
    layers = settings.words("PIN_LAYERS")
    signals = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def reaches_edge(pin):
        if pin["x"] is None or pin["shape"] is None:
            return False
        return abs(pin["x"] + pin["shape"][2] - edge_x) <= EPSILON or abs(pin["x"] + pin["shape"][0] - edge_x) <= EPSILON

    off_edge = [n for n, p in signals.items() if not reaches_edge(p)]
    checker.judge("pin edge", not off_edge, "%d of %d pins off the %s edge %s"
                  % (len(off_edge), len(signals), settings.text("PIN_EDGE"), " ".join(off_edge[:5])))
    wrong_layer = [n for n, p in signals.items() if p["layer"] not in layers]
    checker.judge("pin layers", not wrong_layer, "%d pins off %s" % (len(wrong_layer), " ".join(layers)))

    # Candidate side in the lower half, replay side in the upper half
    centre = (design.die[1] + design.die[3]) / 2
    for key, below in (("PIN_LOWER_GROUPS", True), ("PIN_UPPER_GROUPS", False)):
        patterns = [pattern for group in settings.groups(key) for pattern in group]
        members = [p for n, p in signals.items()
                   if any(fnmatch.fnmatchcase(BIT.sub(r"\1", n), pattern) for pattern in patterns)]
        wrong = [p for p in members if p["y"] is None or (p["y"] >= centre if below else p["y"] <= centre)]
        checker.judge("pin half", members and not wrong, "%d %s pins, %d outside the %s half"
                      % (len(members), key.split("_")[1].lower(), len(wrong), "lower" if below else "upper"))

    # The frozen order, where it is given
    if order_path:
        with open(order_path) as handle:
            order = [row["port"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
        placed = sorted(signals, key=lambda n: signals[n]["y"] if signals[n]["y"] is not None else -1)
        checker.judge("pin order", placed == order and len(order) == len(signals),
                      "%d pins against %d in the order file" % (len(signals), len(order)))


def drivers_and_loads(design, masters):
    driver = {}
    loads = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = design.pins.get(pin, {}).get("direction")
                is_driver = direction == "INPUT"
            else:
                master = masters[design.components[inst]["master"]]
                is_driver = master.directions.get(pin) == "OUTPUT"
            if is_driver:
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return driver, loads


def repeater(master):
    """Buffers and inverters that repair puts on a net: 1 or -1 for the polarity, else 0."""
    inputs = [p for p, d in master.directions.items() if d == "INPUT"]
    outputs = [p for p, d in master.directions.items() if d == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return 0
    if master.name.startswith(("BUF", "HB")):
        return 1
    if master.name.startswith("INV"):
        return -1
    return 0


def check_scan(checker, settings, design, masters):
    twins = settings.words("SCAN_TWINS")
    plain = set(twins[0::2])
    scan = set(twins[1::2])
    base = {name: record["master"].split("_")[0] for name, record in design.components.items()}
    plain_left = [n for n, b in base.items() if b in plain]
    checker.judge("scan swap", not plain_left, "%d plain flops left" % len(plain_left))
    scan_flops = {n for n, b in base.items() if b in scan}

    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    driver, loads = drivers_and_loads(design, masters)
    si_pin = settings.text("SCAN_INPUT_PIN")
    qn_pin = settings.text("SCAN_OUTPUT_PIN")
    se_pin = settings.text("SCAN_ENABLE_PIN")

    def reach(net, seen=None):
        """Loads of a net, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            master = masters[design.components[inst]["master"]] if inst != "PIN" else None
            if master is not None and repeater(master):
                output = [p for p, d in master.directions.items() if d == "OUTPUT"][0]
                if (inst, output) in net_of:
                    found.extend(reach(net_of[(inst, output)]))
            else:
                found.append((inst, pin))
        return found

    def source(net):
        """The driver of a net and its polarity, back through buffers and inverters."""
        polarity = 1
        while net in driver:
            inst, pin = driver[net]
            if inst == "PIN":
                return pin, polarity
            master = masters[design.components[inst]["master"]]
            if not repeater(master):
                return inst, polarity
            polarity *= repeater(master)
            input_pin = [p for p, d in master.directions.items() if d == "INPUT"][0]
            net = net_of.get((inst, input_pin))
        return None, polarity

    chains = int(settings.number("SCAN_CHAINS"))
    lengths = []
    on_chain = set()
    broken = []
    for chain in range(chains):
        scan_in = "%s[%d]" % (settings.text("SCAN_IN_PORT"), chain)
        scan_out = "%s[%d]" % (settings.text("SCAN_OUT_PORT"), chain)
        net = net_of.get(("PIN", scan_in))
        length = 0
        while net is not None:
            reached = reach(net)
            if ("PIN", scan_out) in reached:
                break
            inputs = [(inst, pin) for inst, pin in reached if pin == si_pin and inst in scan_flops]
            if len(inputs) != 1 or inputs[0][0] in on_chain:
                broken.append(scan_in)
                net = None
                break
            inst = inputs[0][0]
            on_chain.add(inst)
            length += 1
            net = net_of.get((inst, qn_pin))
        if net is None:
            broken.append(scan_out)
        lengths.append(length)

    checker.judge("scan chains", not broken, "%d chains, broken at %s" % (chains, " ".join(broken) or "none"))
    checker.judge("scan coverage", on_chain == scan_flops,
                  "%d of %d scan flops on a chain" % (len(on_chain), len(scan_flops)))
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    checker.judge("scan balance", spread <= settings.number("SCAN_BALANCE"),
                  "lengths %s, spread %.1f %%" % (" ".join(map(str, lengths)), 100 * spread))

    enable = settings.text("SCAN_ENABLE_PORT")
    unbound = [n for n in scan_flops if source(net_of.get((n, se_pin))) != (enable, 1)]
    checker.judge("scan enable", not unbound, "%d scan flops with SE not from %s" % (len(unbound), enable))


def check_layers(checker, settings, design, limits):
    top = limits.get("routing", {}).get("top_layer")
    setting = settings.text("ROUTING_LAYER_MAX")
    checker.judge("top layer", setting == top, "flow routes to %s, limit %s" % (setting, top))
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    above = [n for n, p in design.pins.items()
             if p["use"] not in ("POWER", "GROUND") and p["layer"] in order and top in order
             and order.index(p["layer"]) > order.index(top)]
    checker.judge("pin top layer", not above, "%d signal pins above %s" % (len(above), top))


def main():
    parser = argparse.ArgumentParser(description="Placed partition against its floorplan and scan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pin-order", help="frozen pin order to compare with")
    parser.add_argument("--final", action="store_true", help="finished layout: no growth reserve")
    arguments = parser.parse_args()

    settings = Settings(arguments.settings)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    masters = {}
    lef_dir = os.path.join(settings.text("PLATFORM_DIR"), "lef")
    read_lef(os.path.join(lef_dir, settings.text("TECH_LEF")), masters)
    for flavour in settings.words("VT_FLAVOURS"):
        read_lef(os.path.join(lef_dir, settings.text("CELL_LEF_PATTERN") % flavour), masters)
    for macro in settings.words("MACRO_MASTERS"):
        read_lef(os.path.join(lef_dir, macro + ".lef"), masters)
    design = Design(arguments.def_path)

    checker = Checker()
    check_utilization(checker, settings, design, masters, arguments.final)
    check_macros(checker, settings, design, masters)
    check_pins(checker, settings, design, arguments.pin_order)
    check_scan(checker, settings, design, masters)
    check_layers(checker, settings, design, limits)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
