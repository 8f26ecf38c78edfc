#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# targets of the specification, by level
PARTITIONS = {"cce_slice": 0.52, "cce_sched": 0.54}
UTILIZATION_TOLERANCE = 1.0
TOP_LAYER = {"cce_slice": "M6", "cce_sched": "M6", "azulene_cce": "M7"}
CHANNEL_MAX_UM = 12.0
ASPECT = (3.95, 4.05)
STRIP_ORDER = ["u_sched", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
MACROS = {
    "cce_slice": {"fakeram_256x128": 4},
    "cce_sched": {"fakeram7_256x32": 4, "fakeram7_256x34": 1},
}

# DEF orientation: (a macro's west pins face east, turned by 90 or 270 degrees)
ORIENTATIONS = {"N": (False, False), "S": (True, False), "FN": (True, False), "FS": (False, False),
                "W": (False, True), "E": (False, True), "FW": (False, True), "FE": (False, True)}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


# makefile settings

class Settings:
    """Assignments of a flow config.mk, expanded on demand like make's recursive variables."""

    FUNCTIONS = {"abspath", "dir", "notdir", "realpath", "strip", "sort", "wildcard"}

    def __init__(self, path, known):
        self.path = path
        self.values = dict(known)
        text = Path(path).read_text()
        lines = text.replace("\\\n", " ").split("\n")
        for number, line in enumerate(lines, 1):
            bare = line.split("#", 1)[0].strip()
            if not bare:
                continue
            if re.fullmatch(r"-?include\s+\S.*", bare) or re.fullmatch(r"export\s+\w+", bare):
                continue
            match = re.fullmatch(r"(?:export\s+)?(\w+)\s*([?+:]?=)\s*(.*)", bare)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            name, operator, value = match.groups()
            if operator == "?=" and name in self.values:
                continue
            if operator == "+=" and name in self.values:
                value = f"{self.values[name]} {value}"
            self.values[name] = value

    def get(self, name):
        if name not in self.values:
            raise Unreadable(f"{self.path}: {name} is not set")
        return self.expand(self.values[name]).strip()

    def expand(self, text, depth=0):
        if depth > 20:
            raise Unreadable(f"{self.path}: variables nest too deeply in '{text}'")
        out, position = "", 0
        while True:
            start = text.find("$", position)
            if start < 0:
                return out + text[position:]
            out += text[position:start]
            if text[start + 1:start + 2] not in ("(", "{"):
                raise Unreadable(f"{self.path}: cannot expand '{text}'")
            close = {"(": ")", "{": "}"}[text[start + 1]]
            level, end = 0, start + 1
            while end < len(text):
                if text[end] in "({":
                    level += 1
                elif text[end] in ")}":
                    level -= 1
                    if level == 0:
                        break
                end += 1
            if end >= len(text) or text[end] != close:
                raise Unreadable(f"{self.path}: unbalanced reference in '{text}'")
            inner = text[start + 2:end]
            out += self.call(inner, depth)
            position = end + 1

    def call(self, inner, depth):
        word = inner.split(None, 1)
        if len(word) == 2 and word[0] in self.FUNCTIONS:
            argument = self.expand(word[1], depth + 1)
            items = argument.split()
            function = word[0]
            if function == "abspath":
                return " ".join(os.path.normpath(os.path.join(ROOT, item)) for item in items)
            if function == "realpath":
                return " ".join(os.path.realpath(os.path.join(ROOT, item)) for item in items)
            if function == "dir":
                return " ".join(item[:item.rfind("/") + 1] or "./" for item in items)
            if function == "notdir":
                return " ".join(item[item.rfind("/") + 1:] for item in items)
            if function == "sort":
                return " ".join(sorted(set(items)))
            if function == "wildcard":
                return " ".join(found for item in items for found in sorted(glob.glob(item)))
            return argument.strip()
        if re.fullmatch(r"\w+", inner):
            if inner in self.values:
                return self.expand(self.values[inner], depth + 1)
            if inner in os.environ:
                return os.environ[inner]
            raise Unreadable(f"{self.path}: {inner} is not set")
        raise Unreadable(f"{self.path}: cannot expand $({inner})")


# library views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(path, masters):
    """Sizes, classes and signal pin directions of every MACRO in a LEF file."""
    master, pin = None, None
    for line in Path(path).read_text(errors="replace").split("\n"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            master = Master(words[1])
            masters[master.name] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master.kind = " ".join(words[1:])
        elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
            master.width, master.height = float(words[1]), float(words[3])
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            master.pins[pin] = ""
        elif words[0] == "DIRECTION" and pin is not None:
            master.pins[pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master.name:
                if master.width is None:
                    raise Unreadable(f"{path}: {master.name} has no SIZE")
                master = None


# placed design

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()
        self.sections = set()


SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                    "SPECIALNETS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
COMPONENT_FIELDS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO",
                    "EEQMASTER", "REGION", "PROPERTY", "GENERATE", "MASKSHIFT"}
PIN_FIELDS = {"NET", "DIRECTION", "USE", "LAYER", "PLACED", "FIXED", "COVER", "PORT", "SPECIAL", "POLYGON",
              "VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
              "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
              "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
              "ANTENNAPINMAXCUTCAR"}
NET_FIELDS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "ROUTED", "FIXED", "COVER", "NOSHIELD",
              "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL", "FIXEDBUMP"}


def statements(text):
    """The DEF's statements, each a list of tokens and the line it starts on."""
    line, tokens, start = 1, [], None
    for match in re.finditer(r'"[^"]*"|;|[^\s;]+|\n', text):
        token = match.group()
        if token == "\n":
            line += 1
            continue
        if start is None:
            start = line
        if token == ";":
            yield tokens, start
            tokens, start = [], None
        else:
            tokens.append(token)
            # END lines of sections carry no semicolon.
            if len(tokens) == 2 and tokens[0] == "END":
                yield tokens, start
                tokens, start = [], None
    if tokens:
        raise Unreadable(f"line {start}: statement without its closing ';'")


def fields(tokens, allowed, where):
    """The '+ KEYWORD ...' groups of a section entry."""
    groups, current = [], None
    for token in tokens:
        if token == "+":
            current = []
            groups.append(current)
        elif current is None:
            raise Unreadable(f"{where}: unparsed text '{token}'")
        else:
            current.append(token)
    for group in groups:
        if not group or group[0] not in allowed:
            raise Unreadable(f"{where}: unparsed field '+ {' '.join(group[:3])}'")
    return groups


def read_def(path):
    design = Design()
    text = Path(path).read_text(errors="replace")
    text = "\n".join(line.split("#", 1)[0] for line in text.split("\n"))
    section = None
    for tokens, line in statements(text):
        where = f"{path}:{line}"
        if not tokens:
            continue
        head = tokens[0]
        if section is not None:
            if head == "END" and tokens[1:2] == [section]:
                section = None
            elif section in SKIPPED_SECTIONS:
                continue
            elif head != "-":
                raise Unreadable(f"{where}: unparsed line in {section}: {' '.join(tokens[:4])}")
            elif section == "COMPONENTS":
                read_component(design, tokens, where)
            elif section == "PINS":
                read_pin(design, tokens, where)
            elif section == "NETS":
                read_net(design, tokens, where)
            continue
        if head == "DESIGN":
            design.name = tokens[1]
        elif head == "UNITS":
            design.units = float(tokens[3])
        elif head == "DIEAREA":
            points = [float(value) for value in tokens[1:] if value not in "()"]
            xs, ys = points[0::2], points[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
            design.sections.add(head)
        elif head == "ROW":
            read_row(design, tokens, where)
            design.sections.add(head)
        elif head in ("COMPONENTS", "PINS", "NETS") or head in SKIPPED_SECTIONS:
            section = head
            design.sections.add(head)
        elif head == "END" and tokens[1:2] == ["DESIGN"]:
            design.sections.add("END DESIGN")
        elif head in HEADER_STATEMENTS:
            continue
        else:
            raise Unreadable(f"{where}: unparsed line: {' '.join(tokens[:4])}")
    if section is not None:
        raise Unreadable(f"{path}: section {section} has no END")
    missing = {"DIEAREA", "ROW", "COMPONENTS", "PINS", "NETS", "END DESIGN"} - design.sections
    if missing or design.units is None or design.name is None:
        raise Unreadable(f"{path}: missing {', '.join(sorted(missing)) or 'DESIGN or UNITS'}")
    return design


def read_row(design, tokens, where):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    try:
        x, y = float(tokens[3]), float(tokens[4])
        count_x, count_y = int(tokens[7]), int(tokens[9])
        step_x = float(tokens[11]) if len(tokens) > 11 else 0.0
    except (IndexError, ValueError):
        raise Unreadable(f"{where}: unparsed ROW")
    design.rows.append((tokens[2], x, y, count_x, count_y, step_x))


def read_component(design, tokens, where):
    name, master = tokens[1], tokens[2]
    place = None
    for group in fields(tokens[3:], COMPONENT_FIELDS, where):
        if group[0] in ("PLACED", "FIXED", "COVER"):
            place = (float(group[2]), float(group[3]), group[5], group[0])
    design.components[name] = (master, place)


def read_pin(design, tokens, where):
    name = tokens[1]
    pin = {"layers": [], "place": None, "use": "SIGNAL", "net": None}
    for group in fields(tokens[2:], PIN_FIELDS, where):
        if group[0] == "LAYER":
            pin["layers"].append(group[1])
        elif group[0] in ("PLACED", "FIXED", "COVER"):
            pin["place"] = (float(group[2]), float(group[3]), group[5])
        elif group[0] == "USE":
            pin["use"] = group[1]
        elif group[0] == "NET":
            pin["net"] = group[1]
    design.pins[name] = pin


def read_net(design, tokens, where):
    name, rest = tokens[1], tokens[2:]
    connections, position = [], 0
    while position < len(rest) and rest[position] == "(":
        close = rest.index(")", position)
        connections.append(tuple(rest[position + 1:close][:2]))
        position = close + 1
    groups = fields(rest[position:], NET_FIELDS, where)
    for group in groups:
        if group[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layers = [group[1]] + [group[index + 1] for index, token in enumerate(group) if token == "NEW"]
            design.wire_layers.update(layers)
    design.nets[name] = connections


# checks

def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def microns(design, value):
    return value / design.units


def component_box(design, masters, name):
    master_name, place = design.components[name]
    master = masters[master_name]
    x, y, orientation, _ = place
    width, height = master.width, master.height
    if ORIENTATIONS[orientation][1]:
        width, height = height, width
    x, y = microns(design, x), microns(design, y)
    return (x, y, x + width, y + height)


def core_box(design, masters):
    boxes = []
    for site, x, y, count_x, count_y, step_x in design.rows:
        width = count_x * microns(design, step_x) if count_x > 1 else 0.0
        boxes.append((microns(design, x), microns(design, y), microns(design, x) + width, microns(design, y)))
    row_height = min((master.height for master in masters.values() if master.kind == "CORE" and master.height), default=0.27)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes) + row_height)


def pin_side(design, pin):
    x, y, _ = pin["place"]
    left, bottom, right, top = design.die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def expected_side(level, name):
    base = re.sub(r"\[\d+\]$", "", name)
    if level == "azulene_cce":
        if base.startswith("ring_"):
            return "west"
        if base.startswith("host_"):
            return "east"
        if base.startswith(("cfg_", "scan_")) or base in ("clk", "rst_n", "test_mode"):
            return "north"
        return None
    if base in ("e_in", "w_out"):
        return "west"
    if base in ("e_out", "w_in"):
        return "east"
    return "north"


def check_pins(report, level, design, top_layer):
    wrong, unruled, unplaced, high = [], [], [], []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        wanted = expected_side(level, name)
        if wanted is None:
            unruled.append(name)
        elif pin_side(design, pin) != wanted:
            wrong.append(f"{name} on the {pin_side(design, pin)} edge, not {wanted}")
        if any((layer_number(layer) or 0) > top_layer for layer in pin["layers"]):
            high.append(name)
    report.item("pins/placed", not unplaced, f"{len(unplaced)} signal pins unplaced {unplaced[:4]}")
    report.item("pins/sides", not wrong and not unruled,
                f"{len(wrong)} pins on the wrong edge {wrong[:4]}, {len(unruled)} pins with no rule {unruled[:4]}")
    report.item("pins/layers", not high, f"{len(high)} pins above M{top_layer} {high[:4]}")


def check_layers(report, settings, level, design):
    wanted = TOP_LAYER[level]
    setting = settings.get("MAX_ROUTING_LAYER")
    report.item("layers/setting", setting == wanted, f"MAX_ROUTING_LAYER is {setting}, the target {wanted}")
    over = sorted(layer for layer in design.wire_layers if (layer_number(layer) or 0) > layer_number(wanted))
    report.item("layers/wires", not over, f"signal wiring on {over or 'no layer'} above {wanted}")
    return layer_number(wanted)


def check_utilization(report, settings, level, design, masters):
    target = PARTITIONS[level]
    setting = float(settings.get("PARTITION_UTILIZATION"))
    report.item("utilization/setting", abs(setting - target) < 1e-6,
                f"PARTITION_UTILIZATION is {setting:g}, the target {target:g}")
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master_name, place) in design.components.items():
        master = masters[master_name]
        if master.kind.startswith("CORE SPACER"):
            continue
        used += master.width * master.height
    percent = 100.0 * used / core_area
    report.item("utilization/placed", abs(percent - 100.0 * target) <= UTILIZATION_TOLERANCE,
                f"{percent:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                f"target {100.0 * target:.0f}% within {UTILIZATION_TOLERANCE:g} point")


def overlap(first, second):
    # Boxes that only touch do not overlap. Sums of microns carry rounding (85.266 + 0.108 is just
    # over 85.374), so edges within a thousandth of a DEF unit count as touching.
    tolerance = 1e-6
    return (min(first[2], second[2]) > max(first[0], second[0]) + tolerance
            and min(first[3], second[3]) > max(first[1], second[1]) + tolerance)


def check_keep_outs(report, settings, design, masters, macros):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y"))
    zones = []
    for name in macros:
        left, bottom, right, top = component_box(design, masters, name)
        zones.append((name, (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)))
    intruders = []
    for name, (master_name, place) in design.components.items():
        if masters[master_name].is_block or place is None:
            continue
        box = component_box(design, masters, name)
        for macro, zone in zones:
            if overlap(box, zone):
                intruders.append(f"{name} at {macro}")
    report.item("keep_outs", not intruders,
                f"{len(intruders)} cells within {halo_x:g} x {halo_y:g} um of a macro {intruders[:4]}")


def check_macros(report, level, design, masters):
    placed = {}
    for name, (master_name, place) in design.components.items():
        if masters[master_name].is_block:
            placed[name] = (master_name, place)
    counts = {}
    for master_name, _ in placed.values():
        counts[master_name] = counts.get(master_name, 0) + 1
    report.item("macros/count", counts == MACROS[level], f"found {counts}, planned {MACROS[level]}")
    unplaced = sorted(name for name, (_, place) in placed.items() if place is None)
    report.item("macros/placed", not unplaced, f"{len(unplaced)} macros unplaced {unplaced[:4]}")
    if unplaced:
        return list(placed)
    ordered = sorted(placed, key=lambda name: placed[name][1][0])
    orientations = [placed[name][1][2] for name in ordered]
    rotated = [name for name in ordered if ORIENTATIONS[placed[name][1][2]][1]]
    report.item("macros/upright", not rotated, f"{len(rotated)} macros turned by 90 degrees {rotated[:4]}")
    if level == "cce_slice":
        # Pins are on the west edge of an unmirrored bank, so each pair is mirrored then plain.
        pins_east = [ORIENTATIONS[orientation][0] for orientation in orientations]
        paired = len(ordered) == 4 and pins_east == [True, False, True, False]
        same_row = len({placed[name][1][1] for name in ordered}) == 1
        report.item("macros/orientation", paired and same_row,
                    f"west to east {orientations}, pins facing {['east' if east else 'west' for east in pins_east]}"
                    f"{'' if same_row else ', not in one row'}; planned in mirrored pairs with pins facing")
    return list(placed)


def check_strip(report, design, masters):
    instances = {name: design.components.get(name) for name in STRIP_ORDER}
    missing = [name for name, entry in instances.items() if entry is None or entry[1] is None]
    report.item("strip/partitions", not missing, f"{len(missing)} partitions missing or unplaced {missing}")
    if missing:
        return
    boxes = [component_box(design, masters, name) for name in STRIP_ORDER]
    order = sorted(STRIP_ORDER, key=lambda name: design.components[name][1][0])
    report.item("strip/order", order == STRIP_ORDER, f"west to east {order}")
    turned = [name for name in STRIP_ORDER if design.components[name][1][2] != "N"]
    report.item("strip/orientation", not turned, f"partitions not upright {turned}; bus pins must line up")
    rows = {box[1] for box in boxes}
    report.item("strip/aligned", len(rows) == 1, f"partition bottoms at {sorted(rows)} um")
    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
    bad = [gap for gap in gaps if gap < 0 or gap > CHANNEL_MAX_UM]
    report.item("strip/channels", not bad, "channels " + ", ".join(f"{gap:.2f}" for gap in gaps)
                + f" um, at most {CHANNEL_MAX_UM:g}")


def check_aspect(report, design):
    left, bottom, right, top = design.die
    aspect = (right - left) / (top - bottom)
    report.item("die/aspect", ASPECT[0] <= aspect <= ASPECT[1],
                f"{microns(design, right - left):.2f} x {microns(design, top - bottom):.2f} um, aspect {aspect:.3f}, "
                f"target {ASPECT[0]:g} to {ASPECT[1]:g}")


def package_value(name):
    text = (ROOT / "rtl" / "cce_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise Unreadable(f"rtl/cce_pkg.sv has no {name}")
    return int(match.group(1))


def check_scan(report, settings, level, design, masters):
    planned = package_value("TOP_CHAINS" if level == "azulene_cce" else "PART_CHAINS")
    words = settings.get("SCAN_CHAINS").split()
    if len(words) % 3:
        raise Unreadable(f"SCAN_CHAINS '{' '.join(words)}' is not a list of clock, count and first chain")
    own = sum(int(count) for count in words[1::3])
    carried = len(STRIP_ORDER) * package_value("PART_CHAINS") if level == "azulene_cce" else 0
    report.item("scan/setting", own + carried == planned,
                f"SCAN_CHAINS gives {own} chains, with {carried} through partitions, planned {planned}")

    # Nets by the pins that they connect.
    net_of, loads = {}, {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
            loads.setdefault(net, []).append(connection)

    def scan_flop(instance):
        master = masters[design.components[instance][0]]
        return "SI" in master.pins and not master.is_block

    def output_of(instance):
        master = masters[design.components[instance][0]]
        outputs = [pin for pin, way in master.pins.items() if way == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def successors(net):
        """Scan inputs and scan outputs reached from a net, through buffers and inverters."""
        # A flop's scan hop can share the buffer tree of its functional output, which timing
        # repair made seven levels deep in the scheduler.
        found, frontier, seen = [], [net], set()
        for _ in range(16):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                        continue
                    master = masters[design.components[instance][0]]
                    if master.is_block and pin.startswith("scan_in"):
                        found.append((instance, pin))
                    elif scan_flop(instance) and pin == "SI":
                        found.append((instance, pin))
                    elif re.match(r"(BUF|INV|HB)", master.name) and output_of(instance):
                        next_net = net_of.get((instance, output_of(instance)))
                        if next_net:
                            following.append(next_net)
            frontier = following
        return found

    chains, visited = {}, set()
    for index in range(planned):
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port))
        flops, end, trouble = 0, None, None
        for _ in range(200000):
            if net is None:
                trouble = "unconnected"
                break
            found = successors(net)
            if len(found) != 1:
                trouble = f"{len(found)} successors after {flops} flops"
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            # A partition carries several chains, one through each of its scan inputs.
            key = (instance, pin) if masters[design.components[instance][0]].is_block else instance
            if key in visited:
                trouble = f"{instance} reached twice"
                break
            visited.add(key)
            if masters[design.components[instance][0]].is_block:
                net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
                flops += 1
            else:
                flops += 1
                net = net_of.get((instance, output_of(instance)))
        chains[index] = (flops, end, trouble)
    broken = [f"{index}: {trouble or f'ends at {end}'}" for index, (flops, end, trouble) in chains.items()
              if trouble or end != f"scan_out[{index}]" or flops == 0]
    lengths = [chains[index][0] for index in sorted(chains)]
    report.item("scan/chains", not broken, f"{planned - len(broken)} of {planned} chains run from scan_in[i] to "
                f"scan_out[i], elements {lengths}; broken {broken[:4]}")
    stray = sorted(name for name in design.components if scan_flop(name) and name not in visited)
    report.item("scan/flops", not stray, f"{len(stray)} scan flops on no chain {stray[:4]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file", help="the placed design")
    parser.add_argument("--config", help="the flow's config.mk (default flow/LEVEL/config.mk)")
    parser.add_argument("--work", help="the flow's work folder (default build/flow/LEVEL)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as partition abstracts")
    arguments = parser.parse_args()

    level = arguments.level
    report = Report()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Unreadable("FLOW_HOME is not set")
        config = Path(arguments.config or ROOT / "flow" / level / "config.mk").resolve()
        platform = Path(flow_home) / "platforms" / "asap7"
        known = {"PLATFORM_DIR": str(platform), "FLOW_HOME": flow_home, "DESIGN_CONFIG": str(config),
                 "WORK_HOME": str(Path(arguments.work or ROOT / "build" / "flow" / level).resolve()),
                 "DESIGN_HOME": str(ROOT), "CURDIR": str(ROOT)}
        settings = Settings(config, known)

        masters = {}
        cell_lefs = sorted(glob.glob(str(platform / "lef" / "asap7sc7p5t_*.lef")))
        if not cell_lefs:
            raise Unreadable(f"no cell LEF under {platform / 'lef'}")
        for path in cell_lefs + settings.get("ADDITIONAL_LEFS").split() + arguments.lef:
            if not Path(path).is_file():
                raise Unreadable(f"LEF {path} does not exist")
            read_lef(path, masters)

        design = read_def(arguments.def_file)
        if design.name != level:
            raise Unreadable(f"{arguments.def_file} holds {design.name}, not {level}")
        unknown = sorted({master for master, _ in design.components.values() if master not in masters})
        if unknown:
            raise Unreadable(f"no LEF gives {', '.join(unknown[:5])}")

        top_layer = check_layers(report, settings, level, design)
        check_pins(report, level, design, top_layer)
        if level in PARTITIONS:
            check_utilization(report, settings, level, design, masters)
            macros = check_macros(report, level, design, masters)
            check_keep_outs(report, settings, design, masters, macros)
        else:
            check_aspect(report, design)
            check_strip(report, design, masters)
        check_scan(report, settings, level, design, masters)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {level}: {error}")
        print(f"check_floorplan {level}: {report.passed} passed, {report.failed + 1} failed")
        return 2
    print(f"check_floorplan {level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
