#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Cells by class and stage, and hold buffer causes
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "common"))
from tcl_settings import Settings  # noqa: E402

SLVT_SUFFIX = "_ASAP7_75t_SL"
TILES_PER_CHIP = 24

# Instance names that each layout command gives its cells. Repair cells
# added from the clock tree stage on are counted as setup repair.
NAME_CLASSES = [
    ("window", re.compile(r"window_pad_\S+")),
    ("capture", re.compile(r"capture_pad_\S+")),
    ("hold", re.compile(r"hold\d+")),
    ("ports", re.compile(r"(input|output|port_buffer)\d*")),
    ("clock", re.compile(r"clkbuf_\S+|clkload\d+|sram_clock\d*|clock_(branch|registers|reset|split|ingress|partition|late|trim)\S+")),
    ("repeaters", re.compile(r"(rebuffer|split|remap|gate_clone|load_slew|max_length|wire)\d+")),
]
TIMING_REPAIR = re.compile(r"(rebuffer|split|remap|gate_clone)\d+")
CLOCK_TREE = re.compile(r"clkbuf_\S+")
CLASS_ORDER = ["synthesis", "repeaters", "setup", "ports", "clock", "hold", "window", "capture", "tie"]
CLASS_TITLES = {"synthesis": "Synthesis cells kept", "repeaters": "Repeaters", "setup": "Setup repair",
                "ports": "Port buffers", "clock": "Clock tree", "hold": "Hold buffers",
                "window": "Port window hold cells", "capture": "Capture hold cells", "tie": "Tie cells"}

# Traces pass inverters as well as buffers, because repair builds repeaters
# from inverter pairs and the kit's flops have an inverted output only.
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)\w*")
REGISTER = re.compile(r"(S?DF|DH|DL|ASYNC_DF)\w*")
# A hold buffer in front of a scan pin counts as a shift path, also where
# the scan_in or scan_en port drives it.
SCAN_PINS = ("SI", "SE")
SRAM_WRITE_DATA = re.compile(r"wd_in\[\d+\]")
CAUSES = ["shift", "port", "sram", "register", "partition", "other"]
CAUSE_TITLES = {"shift": "Shift paths (SI and SE pins)", "port": "Ports under the 0 ps minimum budget",
                "sram": "SRAM write data (wd_in)", "register": "Register to register without logic",
                "partition": "Partition pins", "other": "Other logic"}


class Unreadable(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================


def read_lef(path, masters, sites):
    """Class, size and pin directions of every macro, and site sizes."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    macro = None
    pin = None
    site = None
    properties = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}}
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    sites[site] = float(words[1]) * float(words[3])
                    site = None
                continue
            entry = masters[macro]
            if pin is not None:
                if words[0] == "DIRECTION":
                    entry["pins"][pin] = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
            elif words[0] == "PIN":
                pin = words[1]
                entry["pins"][pin] = None
            elif words[0] == "CLASS" and entry["class"] is None:
                entry["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number}: unread size '{line.strip()}'")
                entry["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["END", macro]:
                if entry["class"] is None or entry["size"] is None:
                    raise Unreadable(f"{path}: macro {macro} has no class or size")
                macro = None
    if macro is not None:
        raise Unreadable(f"{path}: macro {macro} never ends")


def kit_masters(settings_path, extra_lefs):
    settings = Settings(settings_path)
    lef_dir = os.path.join(settings.text("PLATFORM_DIR"), "lef")
    paths = [os.path.join(lef_dir, settings.text("CELL_LEF_PATTERN").replace("%s", flavour))
             for flavour in settings.words("VT_FLAVOURS")]
    paths += [os.path.join(lef_dir, macro + ".lef") for macro in settings.words("MACRO_MASTERS")]
    masters = {}
    sites = {}
    for path in paths + extra_lefs:
        read_lef(path, masters, sites)
    return masters, sites


# ============================================================================
# DEF
# ============================================================================

# Sections that are passed over whole, and single statements of the header
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "HISTORY"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                     "TECHNOLOGY", "COMPONENTMASKSHIFT"}
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT",
                      "REGION", "EEQMASTER", "GENERATE", "PROPERTY", "MASKSHIFT"}


def statements(lines, path, section):
    """Statements of one DEF section, each as its list of words."""
    words = []
    for number, line in lines:
        tokens = line.split()
        if tokens[:2] == ["END", section]:
            if words:
                raise Unreadable(f"{path}:{number}: statement cut off by END {section}")
            return
        for token in tokens:
            if token == ";":
                yield number, words
                words = []
            elif token.endswith(";"):
                words.append(token[:-1])
                yield number, words
                words = []
            else:
                words.append(token)
    raise Unreadable(f"{path}: section {section} never ends")


def read_def(path, with_nets):
    """Components of a stage, and with_nets also its pins and nets."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "rows": Counter()}
    scale = None
    ended = False
    with open(path) as handle:
        lines = ((number, line) for number, line in enumerate(handle, 1) if line.strip())
        for number, line in lines:
            words = line.split()
            keyword = words[0]
            if ended:
                raise Unreadable(f"{path}:{number}: text after END DESIGN")
            if keyword.startswith("#") or keyword in HEADER_STATEMENTS:
                continue
            if keyword == "UNITS":
                scale = float(words[3])
            elif keyword == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise Unreadable(f"{path}:{number}: die area is not a rectangle")
                design["die"] = (points[2] - points[0]) * (points[3] - points[1]) / scale ** 2
            elif keyword == "ROW":
                match = re.fullmatch(r"ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP \d+ \d+ ;",
                                     line.strip())
                if match is None:
                    raise Unreadable(f"{path}:{number}: unread row '{line.strip()}'")
                design["rows"][match.group(1)] += int(match.group(2)) * int(match.group(3))
            elif keyword == "COMPONENTS":
                read_components(statements(lines, path, keyword), path, int(words[1]), design)
            elif keyword == "PINS" and with_nets:
                read_pins(statements(lines, path, keyword), path, int(words[1]), design)
            elif keyword == "NETS" and with_nets:
                read_nets(statements(lines, path, keyword), path, int(words[1]), design)
            elif keyword in SKIPPED_SECTIONS or keyword in ("PINS", "NETS"):
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise Unreadable(f"{path}: section {keyword} never ends")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            else:
                raise Unreadable(f"{path}:{number}: unread line '{line.strip()[:80]}'")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut off")
    if scale is None or design["die"] is None or not design["components"]:
        raise Unreadable(f"{path}: no units, die area or components")
    if with_nets and not design["nets"]:
        raise Unreadable(f"{path}: no nets")
    return design


def read_components(entries, path, declared, design):
    for number, words in entries:
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}:{number}: unread component '{' '.join(words[:6])}'")
        for position, word in enumerate(words[3:], 3):
            if words[position - 1] == "+" and word not in COMPONENT_KEYWORDS:
                raise Unreadable(f"{path}:{number}: unread component keyword {word}")
        design["components"][words[1]] = words[2]
    if len(design["components"]) != declared:
        raise Unreadable(f"{path}: read {len(design['components'])} of {declared} components")


def read_pins(entries, path, declared, design):
    for number, words in entries:
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}:{number}: unread pin '{' '.join(words[:6])}'")
        direction = None
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1]
        design["pins"][words[1]] = direction
    if len(design["pins"]) != declared:
        raise Unreadable(f"{path}: read {len(design['pins'])} of {declared} pins")


def read_nets(entries, path, declared, design):
    count = 0
    for number, words in entries:
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}:{number}: unread net '{' '.join(words[:6])}'")
        count += 1
        ends = []
        position = 2
        while position < len(words) and words[position] != "+":
            if words[position] != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                raise Unreadable(f"{path}:{number}: unread connection in net {words[1]}")
            ends.append((words[position + 1], words[position + 2]))
            position += 4
        design["nets"][words[1]] = ends
    if count != declared:
        raise Unreadable(f"{path}: read {count} of {declared} nets")


# ============================================================================
# Classes
# ============================================================================


def leaf(name):
    return name.rsplit("/", 1)[-1]


def kind_of(masters, master, path):
    if master not in masters:
        raise Unreadable(f"{path}: no LEF for master {master}")
    kind = masters[master]["class"]
    if kind.startswith("BLOCK"):
        return "block"
    if kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind == "CORE SPACER":
        return "fill"
    if kind.startswith("CORE TIE"):
        return "tie"
    if kind == "CORE":
        return "cell"
    raise Unreadable(f"{path}: master {master} of class {kind}")


def name_class(name, first_timed):
    base = leaf(name)
    for label, pattern in NAME_CLASSES:
        if pattern.fullmatch(base):
            if label == "repeaters" and first_timed and TIMING_REPAIR.fullmatch(base):
                return "setup"
            return label
    return "synthesis"


def is_scan_swap(before, after):
    return REGISTER.fullmatch(before) and after.startswith("SDF") and not before.startswith("SDF")


def count_stages(stage_paths, masters):
    """Cells of every stage by class, with the stage that first holds each."""
    first_stage = {}
    timed_from = None
    stages = []
    previous = None
    for index, path in enumerate(stage_paths):
        design = read_def(path, with_nets=index == len(stage_paths) - 1)
        stage = os.path.basename(path).rsplit(".", 1)[0]
        if timed_from is None and any(CLOCK_TREE.fullmatch(leaf(name)) for name in design["components"]):
            timed_from = index
        classes = {}
        others = Counter()
        for name, master in design["components"].items():
            kind = kind_of(masters, master, path)
            if kind not in ("cell", "tie"):
                others[kind] += 1
                continue
            first_stage.setdefault(name, index)
            timed = timed_from is not None and first_stage[name] >= timed_from
            classes[name] = "tie" if kind == "tie" else name_class(name, timed)
            if classes[name] == "synthesis" and first_stage[name] > 0:
                raise Unreadable(f"{path}: {name} is added by layout under a name of no known command")
        # Scan swaps are counted apart from resizing
        resized = 0
        for name in classes:
            before = previous["components"].get(name) if previous else None
            after = design["components"][name]
            if before is not None and before != after and not is_scan_swap(before, after):
                resized += 1
        stages.append({"stage": stage, "design": design, "classes": classes, "others": others,
                       "resized": resized})
        previous = design
    return stages


# ============================================================================
# Tracing
# ============================================================================


class Netlist:
    def __init__(self, design, masters, path):
        self.components = design["components"]
        self.masters = masters
        self.port_directions = design["pins"]
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, ends in design["nets"].items():
            for instance, pin in ends:
                if instance == "PIN":
                    if pin not in self.port_directions:
                        raise Unreadable(f"{path}: net {net} names an unknown port {pin}")
                    outward = self.port_directions[pin] == "OUTPUT"
                else:
                    direction = self.direction(instance, pin, path)
                    self.net_of[(instance, pin)] = net
                    outward = direction != "OUTPUT"
                if outward:
                    self.loads[net].append((instance, pin))
                elif net in self.driver:
                    raise Unreadable(f"{path}: net {net} has two drivers")
                else:
                    self.driver[net] = (instance, pin)

    def direction(self, instance, pin, path):
        if instance not in self.components:
            raise Unreadable(f"{path}: a net names an unknown instance {instance}")
        pins = self.masters[self.components[instance]]["pins"]
        plain = pin.replace("\\", "")
        if plain not in pins:
            raise Unreadable(f"{path}: {self.components[instance]} has no pin {plain}")
        return pins[plain]

    def master(self, instance):
        return self.components.get(instance, "")

    def is_buffer(self, instance):
        return instance != "PIN" and BUFFER.fullmatch(self.master(instance)) is not None

    def pin_of(self, instance, direction):
        pins = [pin for pin, way in self.masters[self.master(instance)]["pins"].items() if way == direction]
        if len(pins) != 1:
            raise Unreadable(f"{instance}: {len(pins)} {direction.lower()} pins on a buffer")
        return pins[0]

    def source(self, instance):
        """First driver above a buffer that is not itself a buffer."""
        start = instance
        for step in range(len(self.components)):
            net = self.net_of.get((instance, self.pin_of(instance, "INPUT")))
            if net is None or net not in self.driver:
                raise Unreadable(f"buffer {instance} has an undriven input")
            instance, pin = self.driver[net]
            if not self.is_buffer(instance):
                return instance, pin
        raise Unreadable(f"buffer {start} lies on a loop of buffers")

    def sinks(self, instance):
        """Pins below a buffer, through any buffers after it."""
        found = []
        seen = {instance}
        pending = [instance]
        while pending:
            buffer = pending.pop()
            net = self.net_of.get((buffer, self.pin_of(buffer, "OUTPUT")))
            for load in self.loads.get(net, []):
                if not self.is_buffer(load[0]):
                    found.append(load)
                elif load[0] not in seen:
                    seen.add(load[0])
                    pending.append(load[0])
        return found

    def port_cone(self, instance):
        """Input ports that reach a logic cell through logic alone."""
        ports = set()
        seen = {instance}
        pending = [instance]
        while pending:
            cell = pending.pop()
            for pin, way in self.masters[self.master(cell)]["pins"].items():
                if way != "INPUT":
                    continue
                net = self.net_of.get((cell, pin))
                if net is None or net not in self.driver:
                    continue
                above, above_pin = self.driver[net]
                if above == "PIN":
                    ports.add(above_pin)
                elif above not in seen and self.kind(above) in ("logic", "buffer"):
                    seen.add(above)
                    pending.append(above)
        return ports

    def kind(self, instance):
        if instance == "PIN":
            return "port"
        master = self.master(instance)
        if self.masters[master]["class"].startswith("BLOCK"):
            return "block"
        if REGISTER.fullmatch(master):
            return "register"
        if BUFFER.fullmatch(master):
            return "buffer"
        return "logic"


def register_group(name):
    """Register bank of an instance, without its bit."""
    base = name.replace("\\", "").split("$", 1)[0]
    base = re.sub(r"\[\d+\]", "[*]", base)
    return re.sub(r"(\[\*\])+$", "", base)


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def short(master):
    return master.split("_ASAP7")[0]


def hold_cause(netlist, buffer):
    """Cause of one hold buffer, and the group it falls in."""
    source, source_pin = netlist.source(buffer)
    source_kind = netlist.kind(source)
    sinks = [(instance, pin, netlist.kind(instance)) for instance, pin in netlist.sinks(buffer)]
    sink_kinds = {kind for instance, pin, kind in sinks}
    ports = netlist.port_cone(source) if source_kind == "logic" else set()

    if any(kind == "block" and SRAM_WRITE_DATA.fullmatch(pin) for instance, pin, kind in sinks):
        return "sram", ""
    if any(kind == "register" and pin in SCAN_PINS for instance, pin, kind in sinks):
        return "shift", ""
    if source_kind == "port":
        return "port", "port net " + bus(source_pin)
    if "port" in sink_kinds:
        return "port", "port net " + next(bus(pin) for instance, pin, kind in sinks if kind == "port")
    if ports:
        names = sorted({bus(port) for port in ports})
        return "port", f"behind {short(netlist.master(source))} from {' '.join(names[:3])}"
    if source_kind == "block":
        return "partition", "pin " + bus(source_pin)
    if "block" in sink_kinds:
        return "partition", "pin " + next(bus(pin) for instance, pin, kind in sinks if kind == "block")
    if source_kind == "register" and sink_kinds == {"register"}:
        captures = sorted({register_group(instance) for instance, pin, kind in sinks})
        return "register", f"{register_group(source)} to {' '.join(captures[:2])}"
    return "other", f"from {source_kind} {short(netlist.master(source))}"


def repeater_source(netlist, repeater):
    if not netlist.is_buffer(repeater):
        return "other logic"
    source, source_pin = netlist.source(repeater)
    kind = netlist.kind(source)
    if kind == "port":
        return bus(source_pin)
    if kind == "register":
        return register_group(source)
    if kind == "block":
        return f"{source} pin {bus(source_pin)}"
    return "other logic"


# ============================================================================
# Report
# ============================================================================


def grouped(number):
    return f"{number:,}"


def stage_table(stages):
    lines = ["Cells by stage (deltas against the stage before)", ""]
    heading = f"{'Stage':<12}{'Logic':>8}" + "".join(f"{CLASS_TITLES[label].split()[0]:>11}"
                                                    for label in CLASS_ORDER) + f"{'Resized':>9}"
    lines.append(heading)
    previous = None
    for stage in stages:
        counts = Counter(stage["classes"].values())
        row = f"{stage['stage']:<12}{grouped(len(stage['classes'])):>8}"
        for label in CLASS_ORDER:
            if previous is None:
                row += f"{grouped(counts[label]):>11}"
            else:
                change = counts[label] - previous[label]
                row += f"{change:>+11,}" if change else f"{'':>11}"
        resized = stage["resized"]
        row += f"{'' if not resized else grouped(resized):>9}"
        lines.append(row)
        previous = counts
    return lines


def final_tables(stage, masters, sites):
    design = stage["design"]
    classes = stage["classes"]
    counts = Counter(classes.values())
    areas = Counter()
    by_master = defaultdict(Counter)
    slvt = 0
    for name, label in classes.items():
        master = design["components"][name]
        width, height = masters[master]["size"]
        areas[label] += width * height
        by_master[label][master] += 1
        slvt += master.endswith(SLVT_SUFFIX)
    others_area = Counter()
    for name, master in design["components"].items():
        if name not in classes:
            width, height = masters[master]["size"]
            others_area[kind_of(masters, master, "")] += width * height

    total = len(classes)
    lines = ["", f"Cells of {stage['stage']} by class", "",
             f"{'Class':<24}{'Cells':>9}{'Area um2':>12}  Masters (most used)"]
    for label in CLASS_ORDER:
        top = ", ".join(f"{master.replace('_ASAP7_75t_', ' ')} {number:,}"
                        for master, number in by_master[label].most_common(3))
        lines.append(f"{CLASS_TITLES[label]:<24}{grouped(counts[label]):>9}{areas[label]:>12.1f}  {top}")
    cell_area = sum(areas.values())
    lines.append(f"{'Total':<24}{grouped(total):>9}{cell_area:>12.1f}")
    for kind, title in (("tap", "Taps (not counted)"), ("fill", "Fill (not counted)"),
                        ("block", "Blocks (not counted)")):
        lines.append(f"{title:<24}{grouped(stage['others'][kind]):>9}{others_area[kind]:>12.1f}")

    row_area = 0.0
    for site, number in design["rows"].items():
        if site not in sites:
            raise Unreadable(f"{stage['stage']}: no LEF for site {site}")
        row_area += number * sites[site]
    placed = cell_area + others_area["tap"]
    lines += ["", "Area", "",
              f"{'Cells, taps left out':<34}{cell_area:>12.1f} um2",
              f"{'Cells and taps':<34}{placed:>12.1f} um2",
              f"{'Row area':<34}{row_area:>12.1f} um2",
              f"{'Utilization of the rows':<34}{100 * placed / row_area:>12.1f} %",
              f"{'Outline':<34}{design['die']:>12.1f} um2",
              f"{f'Outline, {TILES_PER_CHIP} copies':<34}{TILES_PER_CHIP * design['die']:>12.1f} um2",
              f"{'SLVT share':<34}{100 * slvt / total:>12.1f} %  ({slvt:,} of {total:,})"]
    return lines


def trace_tables(stage, masters, path):
    netlist = Netlist(stage["design"], masters, path)
    causes = Counter()
    details = defaultdict(Counter)
    for name, label in stage["classes"].items():
        if label == "hold":
            cause, detail = hold_cause(netlist, name)
            causes[cause] += 1
            details[cause][detail] += 1
    lines = ["", "Hold buffers by cause", "", f"{'Cause':<40}{'Buffers':>9}"]
    for cause in CAUSES:
        lines.append(f"{CAUSE_TITLES[cause]:<40}{grouped(causes[cause]):>9}")
    lines.append(f"{'Total':<40}{grouped(sum(causes.values())):>9}")
    for cause in ("port", "register", "partition", "other"):
        if details[cause]:
            lines += ["", f"{CAUSE_TITLES[cause]}, largest groups", ""]
            lines += [f"  {number:>7,}  {detail}" for detail, number in details[cause].most_common(8)]

    sources = Counter()
    for name, label in stage["classes"].items():
        if label in ("repeaters", "setup"):
            sources[repeater_source(netlist, name)] += 1
    lines += ["", "Repeaters and setup buffers by the register or port that drives their net", "",
              f"{'Net driven by':<48}{'Cells':>9}"]
    shown = sources.most_common(12)
    lines += [f"{source:<48}{grouped(number):>9}" for source, number in shown]
    rest = sum(sources.values()) - sum(number for source, number in shown)
    lines.append(f"{'all others':<48}{grouped(rest):>9}")
    lines.append(f"{'Total':<48}{grouped(sum(sources.values())):>9}")
    return lines


def stage_number(path):
    match = re.match(r"(\d+)_\w+\.def$", os.path.basename(path))
    if match is None:
        raise SystemExit(f"cell count: FAIL: {path} is not a numbered stage DEF")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Cells by class and stage, and hold buffer causes")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of hardened blocks")
    parser.add_argument("--report", help="written as well as printed")
    parser.add_argument("stages", nargs="+", help="stage DEFs in flow order; the last one is traced")
    args = parser.parse_args()

    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        stage_paths = sorted(args.stages, key=stage_number)
        masters, sites = kit_masters(args.settings, args.lef)
        stages = count_stages(stage_paths, masters)
        final = stages[-1]
        lines = [f"cell count: {os.path.dirname(os.path.abspath(stage_paths[-1]))}", ""]
        lines += stage_table(stages)
        lines += final_tables(final, masters, sites)
        lines += trace_tables(final, masters, stage_paths[-1])
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"cell count: FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if not args.report:
        sys.stdout.write(text)
        return 0
    with open(args.report, "w") as handle:
        handle.write(text)
    holds = sum(1 for label in final["classes"].values() if label == "hold")
    print(f"cell count: {len(final['classes']):,} cells at {final['stage']}, {holds:,} hold buffers, "
          f"in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
