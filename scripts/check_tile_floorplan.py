#!/usr/bin/env python3
# ============================================================================
# check_tile_floorplan.py
# Placed tile against its floorplan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "common"))
from tcl_settings import Settings  # noqa: E402

EPSILON = 1e-3
BIT = re.compile(r"^(.*)\[(\d+)\]$")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
REPEATERS = ("BUF", "INV", "HB", "TAPCELL")

# DEF orientations of the placement orientations
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
MIRRORED_IN_X = ("FN", "S")

# ============================================================================
# LEF and DEF reading
# ============================================================================


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.signal_x = []
        self.directions = {}
        self.pin_centres = {}


def read_lef(path, masters):
    master = None
    pin = None
    signal = True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                signal = True
            elif pin is not None and words[0] == "DIRECTION":
                master.directions[pin] = words[1]
            elif pin is not None and words[0] == "USE":
                signal = words[1] == "SIGNAL"
            elif pin is not None and words[0] == "RECT" and signal:
                master.signal_x.append((float(words[1]) + float(words[3])) / 2)
                master.pin_centres.setdefault(pin, ((float(words[1]) + float(words[3])) / 2,
                                                    (float(words[2]) + float(words[4])) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)


class Design:
    def __init__(self, path):
        self.scale = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.routed_layers = {}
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
            record = {"layer": None, "x": None, "y": None, "use": "SIGNAL", "direction": None}
            for index, token in enumerate(tokens):
                if token == "DIRECTION":
                    record["direction"] = tokens[index + 1]
                elif token == "LAYER" and record["layer"] is None:
                    record["layer"] = tokens[index + 1]
                elif token in ("PLACED", "FIXED", "COVER"):
                    record["x"] = float(tokens[index + 2]) / self.scale
                    record["y"] = float(tokens[index + 3]) / self.scale
                elif token == "USE":
                    record["use"] = tokens[index + 1]
            self.pins[unescape(tokens[1])] = record

        # Connections, and the layers of the signal wiring once the tile is
        # routed
        for tokens in statements(sections.get("NETS", [])):
            if tokens and tokens[0] == "-":
                ends = []
                index = 2
                while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
                    ends.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                self.nets[tokens[1]] = ends
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    self.routed_layers[layer] = self.routed_layers.get(layer, 0) + 1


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
        print("%s %-16s %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def box_of(record, master):
    width, height = master.width, master.height
    if record["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (record["x"], record["y"], record["x"] + width, record["y"] + height)


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def check_outline(checker, settings, design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    aspect = height / width
    low, high = settings.number("ASPECT_MIN"), settings.number("ASPECT_MAX")
    checker.judge("aspect", low <= aspect <= high,
                  "%.3f x %.3f um, height over width %.3f, range %.1f to %.1f" % (width, height, aspect, low, high))


def check_partitions(checker, settings, design, masters):
    """Partitions: count, places, orientations, pin edges and channels."""
    master_name = settings.text("PARTITION_MASTER")
    master = masters.get(master_name)
    if master is None:
        checker.judge("partition view", False, "no %s in the partition LEF" % master_name)
        return {}

    found = sorted(n for n, r in design.components.items() if r["master"] == master_name)
    places = settings.groups("PARTITION_PLACES")
    wanted = sorted(place[0] for place in places)
    checker.judge("partition count", found == wanted, "%s in the layout, %s in the settings"
                  % (" ".join(found), " ".join(wanted)))

    boxes = {}
    centre_x = (design.die[0] + design.die[2]) / 2
    centre_y = (design.die[1] + design.die[3]) / 2
    middle = sorted(master.signal_x)[len(master.signal_x) // 2]
    drawn = "west" if middle < master.width / 2 else "east"
    for name, row, side in places:
        record = design.components.get(name)
        if record is None or record["x"] is None:
            checker.judge("partition place", False, "%s is not placed" % name)
            continue
        box = box_of(record, master)
        boxes[name] = (row, side, box)
        checker.judge("partition fixed", record["status"] in ("FIXED", "FIRM"), "%s is %s" % (name, record["status"]))

        setting = "WEST_ORIENTATION" if side == "west" else "EAST_ORIENTATION"
        orient = DEF_ORIENT[settings.text(setting)]
        checker.judge("partition orient", record["orient"] == orient,
                      "%s is %s, %s side wants %s" % (name, record["orient"], side, orient))

        quadrant = ("west" if (box[0] + box[2]) / 2 < centre_x else "east",
                    "south" if (box[1] + box[3]) / 2 < centre_y else "north")
        checker.judge("partition place", quadrant == (side, row), "%s lies %s-%s, settings say %s-%s"
                      % (name, quadrant[1], quadrant[0], row, side))

        facing = drawn
        if record["orient"] in MIRRORED_IN_X:
            facing = "west" if drawn == "east" else "east"
        spine_side = "east" if side == "west" else "west"
        checker.judge("partition pins", facing == spine_side,
                      "%s pins face %s, the spine lies %s" % (name, facing, spine_side))

    names = list(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a][2], boxes[b][2])]
    checker.judge("partition overlap", not clashes, "%d overlapping pairs" % len(clashes))

    limit = settings.number("CHANNEL_LIMIT")
    for side in ("west", "east"):
        south = [b for r, s, b in boxes.values() if r == "south" and s == side]
        north = [b for r, s, b in boxes.values() if r == "north" and s == side]
        if len(south) != 1 or len(north) != 1:
            checker.judge("channel", False, "%s side has no stacked pair" % side)
            continue
        channel = north[0][1] - south[0][3]
        checker.judge("channel", 0 < channel <= limit + EPSILON,
                      "%s channel %.3f um, at most %.1f" % (side, channel, limit))
    return boxes


def spine_and_channel(design, boxes):
    spine = [design.die[0], design.die[2]]
    channel = [design.die[1], design.die[3]]
    for row, side, box in boxes.values():
        if side == "west":
            spine[0] = max(spine[0], box[2])
            if row == "south":
                channel[0] = box[3]
            else:
                channel[1] = box[1]
        else:
            spine[1] = min(spine[1], box[0])
    return spine, channel


def check_pins(checker, settings, design, boxes):
    spine, channel = spine_and_channel(design, boxes)
    signals = {n: p for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")}

    def members(keys):
        patterns = []
        for key in keys:
            if key.endswith("_CENTRE"):
                patterns.extend(settings.words(key))
            else:
                patterns.extend(pattern for group in settings.groups(key) for pattern in group)
        return [n for n in signals if any(fnmatch.fnmatchcase(BIT.sub(r"\1", n), p) for p in patterns)]

    sides = {
        "south": (members(["PIN_SOUTH_GROUPS", "PIN_SOUTH_CENTRE"]),
                  lambda p: abs(p["y"] - design.die[1]) <= 0.5 and spine[0] <= p["x"] <= spine[1],
                  "south edge in the spine", settings.words("PIN_VERTICAL_LAYERS")),
        "north": (members(["PIN_NORTH_GROUPS", "PIN_NORTH_CENTRE"]),
                  lambda p: abs(p["y"] - design.die[3]) <= 0.5 and spine[0] <= p["x"] <= spine[1],
                  "north edge in the spine", settings.words("PIN_VERTICAL_LAYERS")),
        "west": (members(["PIN_WEST_GROUPS"]),
                 lambda p: abs(p["x"] - design.die[0]) <= 0.5 and channel[0] <= p["y"] <= channel[1],
                 "west edge in the west channel", settings.words("PIN_HORIZONTAL_LAYERS")),
    }
    covered = set()
    for side, (names, placed_well, where, layers) in sides.items():
        covered.update(names)
        wrong = [n for n in names if signals[n]["x"] is None or not placed_well(signals[n])]
        checker.judge("pin side", names and not wrong, "%d %s pins, %d off the %s %s"
                      % (len(names), side, len(wrong), where, " ".join(sorted(wrong)[:4])))
        off_layer = [n for n in names if signals[n]["layer"] not in layers]
        checker.judge("pin layer", not off_layer, "%d %s pins off %s" % (len(off_layer), side, " ".join(layers)))
    for name, pins in (("clock pin", ["clk"]), ("reset pin", ["rst_n"])):
        wrong = [n for n in pins if n not in signals or abs(signals[n]["y"] - design.die[1]) > 0.5]
        checker.judge(name, not wrong, "%s at the south edge" % " ".join(pins))
    stray = sorted(set(signals) - covered)
    checker.judge("pin groups", not stray, "%d pins in no group %s" % (len(stray), " ".join(stray[:4])))


def check_layers(checker, settings, design, limits):
    top = limits.get("routing", {}).get("top_layer")
    setting = settings.text("ROUTING_LAYER_MAX")
    checker.judge("top layer", setting == top, "flow routes signals to %s, limit %s" % (setting, top))
    if top not in LAYERS:
        checker.judge("pin top layer", False, "no top layer in the limits")
        return
    above = [n for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")
             and p["layer"] in LAYERS and LAYERS.index(p["layer"]) > LAYERS.index(top)]
    checker.judge("pin top layer", not above, "%d signal pins above %s" % (len(above), top))
    wires = sum(count for layer, count in design.routed_layers.items()
                if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top))
    checker.judge("wire top layer", wires == 0, "%d signal wire pieces above %s" % (wires, top))


def check_cells(checker, settings, design, masters, boxes):
    """No cell on a partition or its halo, and only repeaters in the channels."""
    halo_x = settings.number("PARTITION_HALO_X")
    halo_y = settings.number("PARTITION_HALO_Y")
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for r, s, b in boxes.values()]
    spine, _ = spine_and_channel(design, boxes)
    channels = []
    for side in ("west", "east"):
        south = [b for r, s, b in boxes.values() if r == "south" and s == side]
        north = [b for r, s, b in boxes.values() if r == "north" and s == side]
        if south and north:
            channels.append((south[0][0], south[0][3], south[0][2], north[0][1]))

    on_partition = []
    in_channel = []
    unplaced = []
    for name, record in design.components.items():
        master = masters.get(record["master"])
        if record["master"] == settings.text("PARTITION_MASTER"):
            continue
        if master is None or record["x"] is None:
            unplaced.append(name)
            continue
        box = box_of(record, master)
        if any(overlaps(box, keepout) for keepout in keepouts):
            on_partition.append(unescape(name))
        if any(overlaps(box, channel) for channel in channels) and not record["master"].startswith(REPEATERS):
            in_channel.append(unescape(name))
    checker.judge("cells placed", not unplaced, "%d cells unplaced or of no known master" % len(unplaced))
    checker.judge("partition keep-out", not on_partition, "%d cells on a partition or its halo %s"
                  % (len(on_partition), " ".join(on_partition[:4])))
    checker.judge("channel cells", not in_channel, "%d cells other than repeaters in the channels %s"
                  % (len(in_channel), " ".join(in_channel[:4])))


# ============================================================================
# Scan chains of a stitched layout
# ============================================================================


def place_pin(record, master, pin):
    """Centre of a block pin in the tile, for the block's orientation."""
    x, y = master.pin_centres[pin]
    if record["orient"] in ("FN", "S"):
        x = master.width - x
    if record["orient"] in ("FS", "S"):
        y = master.height - y
    return record["x"] + x, record["y"] + y


def cell_centre(record, master):
    box = box_of(record, master)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Netlist:
    """Pin to net and net to pins of a DEF, with the cell masters."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, ends in design.nets.items():
            for end in ends:
                self.net_of[end] = net

    def master(self, component):
        record = self.design.components.get(component)
        return self.masters.get(record["master"]) if record else None

    def direction(self, end):
        """Direction as seen from the net: a tile output port is a load."""
        component, pin = end
        if component == "PIN":
            port = self.design.pins.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"]) if port else None
        master = self.master(component)
        return master.directions.get(pin) if master else None

    def loads(self, net):
        return [end for end in self.design.nets.get(net, []) if self.direction(end) == "INPUT"]

    def drivers(self, net):
        return [end for end in self.design.nets.get(net, []) if self.direction(end) == "OUTPUT"]

    def output_net(self, component):
        master = self.master(component)
        for pin, direction in master.directions.items():
            if direction == "OUTPUT" and (component, pin) in self.net_of:
                return self.net_of[(component, pin)]
        return None


def faults_text(faults):
    if not faults:
        return ""
    return "; %d %s: %s" % (len(faults), "fault" if len(faults) == 1 else "faults", "; ".join(faults[:4]))


def check_stitched(checker, settings, path, masters):
    """Partition scan pins and port register links of a stitched layout."""
    design = Design(path)
    netlist = Netlist(design, masters)
    partition_master = settings.text("PARTITION_MASTER")
    twins = set(settings.words("SCAN_TWINS")[1::2])
    repeaters = tuple(settings.words("SCAN_LINK_REPEATERS"))
    scan_in = settings.text("SCAN_IN_PORT")
    scan_out = settings.text("SCAN_OUT_PORT")
    si_pin = settings.text("SCAN_INPUT_PIN")
    qn_pin = settings.text("SCAN_OUTPUT_PIN")
    pin_limit = settings.number("SCAN_PIN_LIMIT")
    link_limit = settings.number("SCAN_LINK_LIMIT")

    partitions = sorted(n for n, r in design.components.items() if r["master"] == partition_master)
    flops = {n for n, r in design.components.items() if r["master"].split("_ASAP7")[0] in twins}
    checker.judge("stitched layout", bool(partitions) and bool(flops),
                  "%s: %d partitions, %d scan flops" % (path, len(partitions), len(flops)))
    if not partitions or not flops:
        return

    def centre(component):
        return cell_centre(design.components[component], netlist.master(component))

    def repeater(component):
        return netlist.master(component) is not None and design.components[component]["master"].startswith(repeaters)

    def beyond_repeaters(net, seen=None):
        """Loads of a net, and of the repeaters that it drives, with the
        number of repeaters in between."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for end in netlist.loads(net):
            component = end[0]
            if component != "PIN" and repeater(component):
                following = netlist.output_net(component)
                if following:
                    found += [(load, depth + 1) for load, depth in beyond_repeaters(following, seen)]
            else:
                found.append((end, 0))
        return found

    def scan_group(pin):
        return BIT.sub(r"\1", pin)

    def stranger(end, own):
        return end != own and (end[0] == "PIN" or design.components[end[0]]["master"] == partition_master)

    def names(ends):
        return " ".join("/".join(unescape(part) for part in end) for end in ends) or "nothing"

    # Partition scan pins
    # A pin may reach its register through repeaters, such as the hold
    # cells that pad the pin's budget window, but through nothing else.
    pin_faults = []
    pin_lengths = []
    padded = 0
    partition_master_view = masters[partition_master]
    for partition in partitions:
        record = design.components[partition]
        for pin in sorted(partition_master_view.directions):
            group = scan_group(pin)
            if group not in (scan_in, scan_out):
                continue
            where = place_pin(record, partition_master_view, pin)
            net = netlist.net_of.get((partition, pin))
            label = "%s/%s" % (partition, pin)
            if net is None:
                pin_faults.append("%s is unconnected" % label)
                continue
            depth = 0
            if group == scan_in:
                # Back through repeaters to the driver
                nets = [net]
                drivers = netlist.drivers(net)
                while len(drivers) == 1 and drivers[0][0] != "PIN" and repeater(drivers[0][0]):
                    inputs = [n for (c, p), n in netlist.net_of.items() if c == drivers[0][0]
                              and netlist.direction((c, p)) == "INPUT"]
                    if len(inputs) != 1:
                        break
                    nets.append(inputs[0])
                    drivers = netlist.drivers(inputs[0])
                    depth += 1
                strangers = [end for n in nets for end in design.nets[n] if stranger(end, (partition, pin))]
                linked = [end for end in drivers if end[0] in flops and end[1] == qn_pin]
                if strangers:
                    pin_faults.append("%s shares its path with %s" % (label, names(strangers)))
                    continue
                if len(drivers) != 1 or len(linked) != 1:
                    pin_faults.append("%s is driven by %s, not by a top scan flop's %s" % (label, names(drivers), qn_pin))
                    continue
            else:
                reached = beyond_repeaters(net)
                ends = [end for end, steps in reached]
                linked = [end for end in ends if end[0] in flops and end[1] == si_pin]
                if len(ends) != 1 or len(linked) != 1:
                    pin_faults.append("%s drives %s, not one top scan flop's %s" % (label, names(ends), si_pin))
                    continue
                depth = reached[0][1]
            padded += depth > 0
            length = manhattan(where, centre(linked[0][0]))
            pin_lengths.append((length, label, unescape(linked[0][0])))
            if length > pin_limit + EPSILON:
                pin_faults.append("%s lies %.2f um from %s" % (label, length, unescape(linked[0][0])))
    pin_count = sum(1 for p in partition_master_view.directions if scan_group(p) in (scan_in, scan_out))
    longest = max(pin_lengths)[0] if pin_lengths else 0.0
    checker.judge("scan pin links", not pin_faults and len(pin_lengths) == pin_count * len(partitions),
                  "%d partition scan pins each linked to one top scan flop (%d through repeaters), "
                  "longest %.2f um, limit %.1f%s"
                  % (len(pin_lengths), padded, longest, pin_limit, faults_text(pin_faults)))

    # Chains from port to port, with the top flops between partitions
    def scan_end(end):
        if end[0] == "PIN":
            return scan_group(end[1]) == scan_out
        if end[0] in flops:
            return end[1] == si_pin
        return design.components[end[0]]["master"] == partition_master and scan_group(end[1]) == scan_in

    ports = sorted((n for n in design.pins if scan_group(n) == scan_in), key=lambda n: int(BIT.sub(r"\2", n)))
    on_chain = set()
    used_pins = set()
    chain_faults = []
    lengths = []
    rows = []
    for port in ports:
        index = BIT.sub(r"\2", port)
        end_port = "%s[%s]" % (scan_out, index)
        net = netlist.net_of.get(("PIN", port))
        parts = [0]
        passed = []
        while True:
            ends = [end for end, depth in beyond_repeaters(net) if scan_end(end)]
            if net is None or len(ends) != 1:
                where = " and ".join("/".join(unescape(part) for part in end) for end in ends) or "nothing"
                chain_faults.append("%s forks or stops after %d top flops, at net %s to %s"
                                    % (port, sum(parts), unescape(net or "none"), where))
                break
            component, pin = ends[0]
            if component == "PIN":
                if pin != end_port:
                    chain_faults.append("%s ends at %s" % (port, pin))
                elif passed and parts[-1] == 0:
                    chain_faults.append("%s leaves %s with no top flop after it" % (port, passed[-1]))
                break
            if component in flops:
                if component in on_chain:
                    chain_faults.append("%s meets %s twice" % (port, unescape(component)))
                    break
                on_chain.add(component)
                parts[-1] += 1
                net = netlist.net_of.get((component, qn_pin))
                continue
            if (component, pin) in used_pins:
                chain_faults.append("%s meets %s/%s twice" % (port, component, pin))
                break
            used_pins.add((component, pin))
            if parts[-1] == 0:
                chain_faults.append("%s reaches %s/%s with no top flop before it" % (port, component, pin))
            passed.append(component)
            parts.append(0)
            net = netlist.net_of.get((component, "%s[%s]" % (scan_out, BIT.sub(r"\2", pin))))
        lengths.append(sum(parts))
        rows.append("     %-12s %s  %s" % (port, " ".join("%5d" % n for n in parts), " ".join(passed)))
    missing = len(flops - on_chain)
    checker.judge("scan chains", not chain_faults and not missing and bool(ports),
                  "%d chains from port to port, %d of %d scan flops on them%s"
                  % (len(ports), len(on_chain), len(flops), faults_text(chain_faults)))
    for row in rows:
        print(row)
    core = lengths[:int(settings.number("SCAN_CORE_CHAINS"))]
    spread = (max(core) - min(core)) / max(core) if core and max(core) else 1.0
    checker.judge("scan balance", spread <= settings.number("SCAN_BALANCE"),
                  "top flops on the clk chains %s, spread %.1f %%" % (" ".join(map(str, core)), 100 * spread))

    # A follower may sit behind hold cells that drive nothing else, since
    # they load the port net as the scan input would; a buffer that also
    # drives the port path may not carry the link.
    def link_only(end, net):
        current = netlist.net_of.get(end)
        while current is not None and current != net:
            drivers = netlist.drivers(current)
            if len(drivers) != 1 or not repeater(drivers[0][0]) or len(netlist.loads(current)) != 1:
                return False
            inputs = [n for (c, p), n in netlist.net_of.items() if c == drivers[0][0]
                      and netlist.direction((c, p)) == "INPUT"]
            current = inputs[0] if len(inputs) == 1 else None
        return current == net

    # Port registers and their followers
    link_faults = []
    links = []
    for flop in sorted(flops):
        net = netlist.net_of.get((flop, qn_pin))
        if net is None:
            continue
        reached = beyond_repeaters(net)
        drives_partition = any(end[0] != "PIN" and design.components[end[0]]["master"] == partition_master
                               and netlist.direction(end) == "INPUT" and scan_group(end[1]) != scan_in
                               for end, depth in reached)
        if not drives_partition:
            continue
        followers = [end for end, depth in reached if end[0] in flops and end[1] == si_pin]
        direct = [end for end in followers if end in design.nets[net] or link_only(end, net)]
        name = unescape(flop)
        if not followers:
            link_faults.append("%s has no chain follower on its %s net" % (name, qn_pin))
        elif len(followers) > 1:
            link_faults.append("%s drives %d scan inputs" % (name, len(followers)))
        elif not direct:
            link_faults.append("%s reaches its follower %s through a buffer that also drives the port path"
                               % (name, unescape(followers[0][0])))
        else:
            length = manhattan(centre(flop), centre(direct[0][0]))
            links.append((length, name, unescape(direct[0][0])))
            if length > link_limit + EPSILON:
                link_faults.append("%s lies %.2f um from its follower %s" % (name, length, unescape(direct[0][0])))
    links.sort(reverse=True)
    checker.judge("port links", not link_faults and bool(links),
                  "%d port registers, longest link %.2f um, limit %.1f%s"
                  % (len(links), links[0][0] if links else 0.0, link_limit, faults_text(link_faults)))
    for length, name, follower in links[:3]:
        print("     %-48s -> %-48s %6.2f um" % (name, follower, length))


def main():
    parser = argparse.ArgumentParser(description="Placed tile against its floorplan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--stitched", help="layout with scan chains, for the scan link rules")
    arguments = parser.parse_args()

    settings = Settings(arguments.settings)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    masters = {}
    lef_dir = os.path.join(settings.text("PLATFORM_DIR"), "lef")
    for flavour in settings.words("VT_FLAVOURS"):
        read_lef(os.path.join(lef_dir, settings.text("CELL_LEF_PATTERN") % flavour), masters)
    read_lef(arguments.partition_lef, masters)
    design = Design(arguments.def_path)

    checker = Checker()
    check_outline(checker, settings, design)
    boxes = check_partitions(checker, settings, design, masters)
    check_pins(checker, settings, design, boxes)
    check_layers(checker, settings, design, limits)
    check_cells(checker, settings, design, masters, boxes)
    if arguments.stitched:
        check_stitched(checker, settings, arguments.stitched, masters)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
