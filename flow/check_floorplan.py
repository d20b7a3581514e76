#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ==========================================================================

import os
import re
import statistics
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# DEF orientation names of the macro orientations used in the settings
ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
SCAN_PINS = ("SCD", "SCE")
TOP_NORTH_PIN_FILE = "seq_top_north.txt"
UTILIZATION_TOLERANCE = 0.01


class Fault(Exception):
    pass


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def read_settings(path):
    """Reads the 'set NAME VALUE' lines of a settings file; anything else fails."""
    settings = {}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise Fault(f"{path}:{index}: cannot read '{line}'")
        name, value = match.groups()
        value = value.split(";#")[0].strip()
        if value.startswith("{"):
            while value.count("{") != value.count("}"):
                if index >= len(lines):
                    raise Fault(f"{path}: unclosed brace in {name}")
                value += " " + lines[index].strip()
                index += 1
            value = value[1:-1]
        settings[name] = value.split()
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Fault(f"{path}: no SIZE for {match.group(1)}")
            pins, shapes = {}, {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                 pin.group(2))
                if rect:
                    shapes[pin.group(1)] = (rect.group(1), tuple(float(v) for v in rect.groups()[1:]))
            cls = re.search(r"CLASS\s+(\w+)", body)
            cells[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": cls.group(1) if cls else "CORE", "pins": pins, "shapes": shapes}
    return cells


def tokens(text):
    return re.findall(r'"[^"]*"|[()]|;|[^\s();]+', text)


def items(section):
    """Splits a DEF section into its '- ... ;' items."""
    found, current = [], None
    for token in section:
        if token == "-" and current is None:
            current = []
        elif token == ";" and current is not None:
            found.append(current)
            current = None
        elif current is not None:
            current.append(token)
        else:
            raise Fault(f"DEF: token '{token}' outside an item")
    if current is not None:
        raise Fault("DEF: item without ';'")
    return found


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise Fault(f"DEF: expected a point at {' '.join(words[at:at + 4])}")
    return int(words[at + 1]), int(words[at + 2])


def transform(rect, origin, orient):
    (x1, y1), (x2, y2) = rect
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    a, b = turn(x1, y1), turn(x2, y2)
    ox, oy = origin
    return (min(a[0], b[0]) + ox, min(a[1], b[1]) + oy,
            max(a[0], b[0]) + ox, max(a[1], b[1]) + oy)


SKIPPED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "TECHNOLOGY"}
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
                    "REGIONS", "GROUPS", "STYLES", "FILLS"}


def read_def(path):
    words = tokens(Path(path).read_text())
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    at = 0
    while at < len(words):
        word = words[at]
        end = words.index(";", at) if ";" in words[at:] else len(words)
        if word == "END" and words[at + 1] == "DESIGN":
            design["complete"] = True
            break
        if word in SKIPPED:
            at = end + 1
        elif word == "DESIGN":
            design["name"] = words[at + 1]
            at = end + 1
        elif word == "UNITS":
            design["dbu"] = int(words[at + 3])
            at = end + 1
        elif word == "DIEAREA":
            (x1, y1), (x2, y2) = point(words, at + 1), point(words, at + 5)
            design["die"] = (x1, y1, x2, y2)
            at = end + 1
        elif word == "ROW":
            x, y = int(words[at + 3]), int(words[at + 4])
            count, step = int(words[at + 7]), int(words[at + 11])
            design["rows"].append((words[at + 2], x, y, count, step))
            at = end + 1
        elif word in SKIPPED_SECTIONS or word in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
            close = at + 1
            while not (words[close] == "END" and words[close + 1] == word):
                close += 1
            body = words[words.index(";", at) + 1:close]
            if word == "COMPONENTS":
                read_components(design, items(body))
            elif word == "PINS":
                read_pins(design, items(body))
            elif word == "BLOCKAGES":
                read_blockages(design, items(body))
            elif word == "NETS":
                read_nets(design, items(body))
            at = close + 2
        else:
            raise Fault(f"{path}: cannot read DEF statement '{word}'")
    if not design.get("complete") or "die" not in design or "dbu" not in design:
        raise Fault(f"{path}: DEF is incomplete")
    return design


def read_components(design, entries):
    for entry in entries:
        name, master = entry[0], entry[1]
        status, origin, orient = "UNPLACED", None, None
        for at, word in enumerate(entry):
            if word in ("PLACED", "FIXED", "COVER") and entry[at - 1] == "+":
                status, origin, orient = word, point(entry, at + 1), entry[at + 5]
        design["components"][name] = {"master": master, "status": status,
                                      "origin": origin, "orient": orient}


def read_pins(design, entries):
    for entry in entries:
        name = entry[0]
        pin = {"use": "SIGNAL", "direction": None, "shapes": []}
        layers, at = [], 1
        while at < len(entry):
            word = entry[at]
            if word == "USE":
                pin["use"] = entry[at + 1]
            elif word == "DIRECTION":
                pin["direction"] = entry[at + 1]
            elif word == "LAYER" and entry[at - 1] == "+":
                layer = entry[at + 1]
                start = entry.index("(", at)
                layers.append((layer, (point(entry, start), point(entry, start + 4))))
            elif word in ("PLACED", "FIXED", "COVER") and entry[at - 1] == "+":
                origin, orient = point(entry, at + 1), entry[at + 5]
                for layer, rect in layers:
                    pin["shapes"].append((layer, transform(rect, origin, orient)))
                layers = []
            at += 1
        design["pins"][name] = pin


def read_blockages(design, entries):
    for entry in entries:
        if entry[0] != "PLACEMENT":
            continue
        component = entry[entry.index("COMPONENT") + 1] if "COMPONENT" in entry else None
        start = entry.index("RECT") + 1
        (x1, y1), (x2, y2) = point(entry, start), point(entry, start + 4)
        design["blockages"].append((component, (x1, y1, x2, y2)))


def read_nets(design, entries):
    for entry in entries:
        name, connections, at = entry[0], [], 1
        while at < len(entry) and entry[at] == "(":
            connections.append((entry[at + 1], entry[at + 2]))
            at += 4
        design["nets"][name] = connections


# --------------------------------------------------------------------------
# Geometry and connectivity
# --------------------------------------------------------------------------
class Layout:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.dbu = design["dbu"]
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.pin_net[connection] = net
        for name, component in design["components"].items():
            if component["master"] not in cells:
                raise Fault(f"no LEF view of {component['master']} ({name})")

    def um(self, value):
        return value / self.dbu

    def box(self, name):
        component = self.design["components"][name]
        cell = self.cells[component["master"]]
        width, height = round(cell["width"] * self.dbu), round(cell["height"] * self.dbu)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["origin"]
        return (x, y, x + width, y + height)

    def area(self, name):
        cell = self.cells[self.design["components"][name]["master"]]
        return cell["width"] * cell["height"]

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"][pin]["direction"] == "INPUT":
                    return inst, pin
                continue
            master = self.design["components"][inst]["master"]
            if self.cells[master]["pins"].get(pin) == "OUTPUT":
                return inst, pin
        return None

    def source(self, inst, pin):
        """Follows a pin's net back through buffers and inverters to its real
        driver; an odd number of inverters on the way counts as no driver."""
        net = self.pin_net.get((inst, pin))
        inverted = False
        for _ in range(64):
            if net is None:
                return None
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                break
            master = self.design["components"][found[0]]["master"]
            if re.match(r"sg13g2_inv_\d+$", master):
                inverted = not inverted
            elif not re.match(r"sg13g2_buf_\d+$", master):
                break
            net = self.pin_net.get((found[0], "A"))
        return None if inverted else found

    def loads(self, net):
        """Register and macro pins behind a net, through buffers."""
        found, nets = [], [net]
        while nets:
            for inst, pin in self.design["nets"].get(nets.pop(), []):
                if inst == "PIN":
                    continue
                master = self.design["components"][inst]["master"]
                if re.match(r"sg13g2_buf_\d+$", master) and pin == "A":
                    nets.append(self.pin_net.get((inst, "X")))
                elif re.match(r"sg13g2_inv_\d+$", master) and pin == "A":
                    nets.append(self.pin_net.get((inst, "Y")))
                elif self.cells[master]["pins"].get(pin) == "INPUT":
                    found.append((inst, pin))
        return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def pin_box(layout, name):
    pin = layout.design["pins"].get(name)
    if not pin or not pin["shapes"]:
        raise Fault(f"pin {name} is missing or not placed")
    return pin["shapes"][0][1]


def edge_of(layout, name):
    x1, y1, x2, y2 = pin_box(layout, name)
    dx1, dy1, dx2, dy2 = layout.design["die"]
    sides = []
    if y2 == dy2:
        sides.append("north")
    if y1 == dy1:
        sides.append("south")
    if x1 == dx1:
        sides.append("west")
    if x2 == dx2:
        sides.append("east")
    return sides[0] if len(sides) == 1 else None


def read_pin_file(path):
    return [line.split() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
class Checker:
    def __init__(self, level, build, settings, limits):
        self.level = level
        self.build = build
        self.settings = settings
        self.limits = limits
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failed += 1

    def number(self, name):
        value = self.settings.get(name)
        if value is None or len(value) != 1:
            raise Fault(f"setting {name} is missing")
        return float(value[0])

    def core(self, layout):
        x1, y1, x2, y2 = layout.design["die"]
        mx = round(self.number("CORE_MARGIN_X") * layout.dbu)
        my = round(self.number("CORE_MARGIN_Y") * layout.dbu)
        return (x1 + mx, y1 + my, x2 - mx, y2 - my)

    def macros(self, layout):
        return sorted(name for name, component in layout.design["components"].items()
                      if layout.cells[component["master"]]["class"] == "BLOCK")

    def check_rows(self, layout):
        rows = layout.design["rows"]
        if not rows:
            raise Fault("no rows")
        site = round(0.48 * layout.dbu)
        bound = (min(r[1] for r in rows), min(r[2] for r in rows),
                 max(r[1] + r[3] * r[4] for r in rows), max(r[2] for r in rows) + round(3.78 * layout.dbu))
        core = self.core(layout)
        self.result("rows", inside(bound, core) and site == rows[0][4],
                    f"rows span {tuple(round(layout.um(v), 2) for v in bound)} um inside the core")

    def check_outline(self, layout):
        x1, y1, x2, y2 = layout.design["die"]
        size = (round(layout.um(x2 - x1), 3), round(layout.um(y2 - y1), 3))
        width, height = (float(value) for value in self.settings["DIE_SIZE"])
        self.result("outline", size == (round(width, 3), round(height, 3)),
                    f"{size[0]} x {size[1]} um, kept at {width} x {height} um")

    def check_utilization(self, start):
        # The outline is kept, so the utilization follows from the netlist;
        # it may lie under the 52% that sized the outline, or above it by at
        # most the tolerance
        core = self.core(start)
        area = sum(start.area(name) for name, component in start.design["components"].items()
                   if start.cells[component["master"]]["class"] in ("CORE", "BLOCK"))
        core_area = start.um(core[2] - core[0]) * start.um(core[3] - core[1])
        target = self.number("CORE_UTILIZATION")
        share = area / core_area
        self.result("utilization", share <= target + UTILIZATION_TOLERANCE,
                    f"{share:.4f} at the start of placement in the kept outline, "
                    f"sized for {target:.2f}, at most {target + UTILIZATION_TOLERANCE:.2f}")

    def check_keepouts(self, layout, halos):
        self.check_keepouts_of(layout, self.macros(layout), halos)

    def check_keepouts_of(self, layout, macros, halos):
        core = self.core(layout)
        for macro in macros:
            box = layout.box(macro)
            left, bottom, right, top = (round(h * layout.dbu) for h in halos(layout, macro))
            keepout = (max(core[0], box[0] - left), max(core[1], box[1] - bottom),
                       min(core[2], box[2] + right), min(core[3], box[3] + top))
            blocked = any(component == macro and inside(keepout, rect)
                          for component, rect in layout.design["blockages"])
            rows = [r for r in layout.design["rows"]
                    if overlaps(keepout, (r[1], r[2], r[1] + r[3] * r[4], r[2] + round(3.78 * layout.dbu)))]
            cells = [name for name, component in layout.design["components"].items()
                     if layout.cells[component["master"]]["class"] == "CORE"
                     and component["origin"] and overlaps(keepout, layout.box(name))]
            self.result(f"keep-out {macro.split('.')[-2] if '.' in macro else macro}",
                        blocked and not rows and not cells,
                        f"blockage {'tied' if blocked else 'MISSING'}, {len(rows)} rows and "
                        f"{len(cells)} cells in the halo")

    def check_macro(self, layout, macro, orient, anchor):
        component = layout.design["components"][macro]
        box = layout.box(macro)
        core = self.core(layout)
        on_grid = all(v % round(0.005 * layout.dbu) == 0 for v in box)
        self.result(f"orientation {macro.split('.')[-2] if '.' in macro else macro}",
                    component["orient"] == ORIENT[orient] and component["status"] == "FIXED"
                    and on_grid and inside(box, core) and anchor(box, core),
                    f"{component['master']} {component['status']} {component['orient']} at "
                    f"({layout.um(box[0]):.2f}, {layout.um(box[1]):.2f})")

    def check_scan(self, layout):
        twins = self.settings["SCAN_MAP"][1::2]
        plains = self.settings["SCAN_MAP"][0::2]
        enable = self.settings["SCAN_ENABLE_PORT"][0]
        excluded = self.settings.get("SCAN_EXCLUDE", [])
        scan, plain, bad_enable, loops, stitched, open_si = 0, [], [], 0, 0, []
        for name, component in layout.design["components"].items():
            master = component["master"]
            is_excluded = any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in excluded)
            if master in plains and not is_excluded:
                plain.append(name)
            if master not in twins:
                continue
            scan += 1
            if layout.source(name, "SCE") != ("PIN", enable):
                bad_enable.append(name)
            source = layout.source(name, "SCD")
            if source == (name, "Q"):
                loops += 1
            elif source and (source[0] == "PIN" or source[1] == "Q"):
                stitched += 1
            else:
                open_si.append(name)
        gates = [name for name, component in layout.design["components"].items()
                 if component["master"] == "sg13g2_slgcp_1"
                 and layout.source(name, "SCE") != ("PIN", enable)]
        self.result("scan flops", scan > 0 and not plain,
                    f"{scan} scan flops, {len(plain)} plain flops left{': ' + plain[0] if plain else ''}")
        self.result("scan enable", not bad_enable and not gates,
                    f"{len(bad_enable)} flops and {len(gates)} clock gates not on {enable}")
        self.result("scan chains", not open_si,
                    f"{loops} placeholders, {stitched} stitched, {len(open_si)} open")

    def check_layers(self, layout):
        routing = self.limits["routing"]
        top = routing["top_layer"]
        supply = routing["top_supply_layer"]
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        signal = self.settings["SIGNAL_LAYERS"][0].split("-")
        pins_above = [name for name, pin in layout.design["pins"].items()
                      if pin["use"] == "SIGNAL"
                      and any(order.index(layer) > order.index(top) for layer, _ in pin["shapes"])]
        supply_layers = {layer for pin in layout.design["pins"].values()
                         if pin["use"] in ("POWER", "GROUND") for layer, _ in pin["shapes"]}
        self.result("routing layers", signal[1] == top and not pins_above,
                    f"signals {'-'.join(signal)}, limit {top}, {len(pins_above)} signal pins above it")
        self.result("supply pins", supply_layers == {supply},
                    f"on {', '.join(sorted(supply_layers)) or 'no layer'}, limit {supply}")


# --------------------------------------------------------------------------
# seq_plane
# --------------------------------------------------------------------------
def check_plane(checker, start, placed):
    settings = checker.settings
    side = checker.number("MACRO_HALO_SIDE")
    pins_halo = checker.number("MACRO_HALO_PINS")
    cells = {settings["MACRO_PLACEMENT"][i]: settings["MACRO_PLACEMENT"][i + 1:i + 3]
             for i in range(0, len(settings["MACRO_PLACEMENT"]), 3)}

    checker.check_outline(placed)
    checker.check_rows(placed)
    checker.check_utilization(start)

    # The halo is on the inner side and the pin edge; the outer sides lie on the core edge
    def halos(layout, macro):
        corner, orient = cells[layout.design["components"][macro]["master"]]
        return (side if corner == "south_east" else 0, 0,
                side if corner == "south_west" else 0, pins_halo)
    checker.check_keepouts(placed, halos)

    anchors = {"south_west": lambda box, core: box[0] == core[0] and box[1] == core[1],
               "south_east": lambda box, core: box[2] == core[2] and box[1] == core[1]}
    macros = checker.macros(placed)
    for master, (corner, orient) in cells.items():
        found = [m for m in macros if placed.design["components"][m]["master"] == master]
        if len(found) != 1:
            checker.result(f"macro {master}", False, f"{len(found)} instances")
            continue
        checker.check_macro(placed, found[0], orient, anchors[corner])

    # North edge in the written order, everything else in the south gap
    north = [line[0] for line in read_pin_file(ROOT / "flow" / "pins" / settings["NORTH_PIN_FILE"][0])]
    xs = [pin_box(placed, name)[0] for name in north]
    wrong_side = [name for name in north if edge_of(placed, name) != "north"]
    self_order = all(a < b for a, b in zip(xs, xs[1:]))
    checker.result("north pins", not wrong_side and self_order and len(set(north)) == len(north),
                   f"{len(north)} pins, {len(wrong_side)} off the north edge, "
                   f"order {'kept' if self_order else 'BROKEN'}")

    left = max(placed.box(m)[2] for m in macros if cells[placed.design["components"][m]["master"]][0] == "south_west")
    right = min(placed.box(m)[0] for m in macros if cells[placed.design["components"][m]["master"]][0] == "south_east")
    gap = (left + round(side * placed.dbu), right - round(side * placed.dbu))
    south = [name for name, pin in placed.design["pins"].items()
             if pin["use"] == "SIGNAL" and name not in north]
    outside = [name for name in south
               if edge_of(placed, name) != "south"
               or not gap[0] <= (pin_box(placed, name)[0] + pin_box(placed, name)[2]) / 2 <= gap[1]]
    checker.result("south pins", not outside,
                   f"{len(south)} pins in the gap {placed.um(gap[0]):.2f} to {placed.um(gap[1]):.2f} um, "
                   f"{len(outside)} outside{': ' + outside[0] if outside else ''}")
    clock = settings["CLOCK_PORT"][0]
    centre = (pin_box(placed, clock)[0] + pin_box(placed, clock)[2]) / 2
    checker.result("clock pin", abs(centre - sum(gap) / 2) <= 2 * placed.dbu,
                   f"{clock} at {placed.um(centre):.2f} um, gap middle {placed.um(sum(gap) / 2):.2f} um")

    # Each lane's sense flops along the north edge under its own pins
    core = checker.core(placed)
    band = round(checker.number("SENSE_BAND") * placed.dbu)
    lanes, lane_bits = [], 64
    sense = [name for name in north if name.startswith("sense[")]
    for lane in range(len(sense) // lane_bits):
        xs, ys = [], []
        for name in sense[lane * lane_bits:(lane + 1) * lane_bits]:
            for inst, pin in placed.loads(name):
                box = placed.box(inst)
                xs.append((box[0] + box[2]) / 2)
                ys.append((box[1] + box[3]) / 2)
        if not xs:
            raise Fault(f"lane {lane} has no sense loads")
        lanes.append((statistics.median(xs), statistics.median(ys)))
    ordered = all(a[0] < b[0] for a, b in zip(lanes, lanes[1:]))
    low = min(y for _, y in lanes)
    checker.result("sense lanes", ordered and low >= core[3] - band,
                   f"lane medians at x {', '.join(f'{placed.um(x):.0f}' for x, _ in lanes)} um, "
                   f"lowest {placed.um(core[3] - low):.1f} um below the core top (band "
                   f"{checker.number('SENSE_BAND'):.0f})")

    checker.check_scan(placed)
    checker.check_layers(placed)


# --------------------------------------------------------------------------
# seq_top
# --------------------------------------------------------------------------
def check_top(checker, start, placed):
    settings = checker.settings
    dbu = placed.dbu
    core = checker.core(placed)
    die = placed.design["die"]
    halo = round(checker.number("PARTITION_HALO") * dbu)
    strip_top = core[1] + round(checker.number("STRIP_HEIGHT") * dbu)
    checker.check_outline(placed)
    side = checker.number("MACRO_HALO_SIDE")
    pins_halo = checker.number("MACRO_HALO_PINS")
    components = placed.design["components"]

    # Strip rows end below the partition halo. The band of port buffer rows
    # lies over the partitions, one row pitch above their edge, full width.
    row_height = round(checker.number("ROW_HEIGHT") * dbu)
    band_rows = int(checker.number("NORTH_BAND_ROWS"))
    band_bottom = core[3] - band_rows * row_height
    checker.check_rows(placed)
    high_rows = [r for r in placed.design["rows"]
                 if r[2] + row_height > strip_top - halo and r[2] < band_bottom]
    checker.result("strip rows", not high_rows,
                   f"{len(high_rows)} rows above the strip's partition halo and under the band")
    band = [r for r in placed.design["rows"] if r[2] >= band_bottom]
    full = [r for r in band if r[1] == core[0] and r[1] + r[3] * r[4] == core[2]]
    checker.result("band rows", len(band) == len(full) == band_rows
                   and sorted(r[2] for r in band) == [band_bottom + i * row_height for i in range(band_rows)],
                   f"{len(band)} rows over the partitions from {placed.um(band_bottom):.2f} um, "
                   f"{len(full)} of full width")

    # Partitions in a row along the north edge, plane p at place p from the west
    names = settings["PARTITIONS"]
    boxes = []
    for index, name in enumerate(names):
        component = components.get(name)
        if component is None:
            raise Fault(f"partition {name} is missing")
        box = placed.box(name)
        boxes.append(box)
        checker.result(f"partition {name}",
                       component["master"] == settings["PARTITION_CELL"][0] and component["orient"] == "N"
                       and component["status"] == "FIXED" and box[3] == band_bottom - row_height
                       and box[1] == strip_top
                       and (index > 0 or box[0] == core[0]) and (index < len(names) - 1 or box[2] == core[2]),
                       f"{component['status']} {component['orient']} at ({placed.um(box[0]):.2f}, "
                       f"{placed.um(box[1]):.2f}) um")
    channels = [placed.um(b[0] - a[2]) for a, b in zip(boxes, boxes[1:])]
    limit = 30.0
    cells_over = [name for name, component in components.items()
                  if placed.cells[component["master"]]["class"] == "CORE" and component["origin"]
                  and placed.box(name)[3] > strip_top - halo]
    checker.result("channels", all(checker.number("CHANNEL_WIDTH") - 0.01 <= c <= limit for c in channels)
                   and not cells_over,
                   f"widths {', '.join(f'{c:.2f}' for c in channels)} um (at most {limit:.0f}), "
                   f"{len(cells_over)} cells above the strip, the band included, before the port buffers")

    # Strip SRAMs at the south edge, lifted to the routing grid, either side
    # of the pin gap
    entries = settings["MACRO_PLACEMENT"]
    lift = round(checker.number("SRAM_LIFT") * dbu)
    cells = {entries[i]: entries[i + 1:i + 3] for i in range(0, len(entries), 3)}
    srams = [m for m in checker.macros(placed) if components[m]["master"] in cells]
    middle = (core[0] + core[2]) / 2
    gap = round(checker.number("SOUTH_PIN_GAP") * dbu)
    anchors = {"gap_west": lambda box, c: box[1] == c[1] + lift and abs(box[2] - (middle - gap / 2)) <= 10,
               "gap_east": lambda box, c: box[1] == c[1] + lift and abs(box[0] - (middle + gap / 2)) <= 10}
    for master, (where, orient) in cells.items():
        found = [m for m in srams if components[m]["master"] == master]
        if len(found) != 1:
            checker.result(f"macro {master}", False, f"{len(found)} instances")
            continue
        checker.check_macro(placed, found[0], orient, anchors[where])

    def halos(layout, macro):
        return (side, 0, side, pins_halo)
    checker.check_keepouts_of(placed, srams, halos)

    # North pins straight above the partition's own pins
    misplaced, count = [], 0
    for index, name in enumerate(names):
        cell = placed.cells[components[name]["master"]]
        for pin, (layer, rect) in cell["shapes"].items():
            match = re.fullmatch(r"(sense|drive)(\[\d+\])", pin)
            if not match:
                continue
            port = f"pl{name[-1]}_{match.group(1)}{match.group(2)}"
            count += 1
            x = boxes[index][0] + round((rect[0] + rect[2]) / 2 * dbu)
            box = pin_box(placed, port)
            layers = {l for l, _ in placed.design["pins"][port]["shapes"]}
            if edge_of(placed, port) != "north" or abs((box[0] + box[2]) / 2 - x) > 1 or layers != {layer}:
                misplaced.append(port)
    ports = [p for p in placed.design["pins"] if re.match(r"pl\d_(sense|drive)\[", p)]
    checker.result("north pins", count == len(ports) > 0 and not misplaced,
                   f"{count} of {len(ports)} array pins checked, {len(misplaced)} not over their partition pin"
                   f"{': ' + misplaced[0] if misplaced else ''}")

    # The same pins west to east in the written order that the planes' own
    # wiring follows
    north = [line[0] for line in read_pin_file(ROOT / "flow" / "pins" / TOP_NORTH_PIN_FILE)]
    centre_x = lambda port: (pin_box(placed, port)[0] + pin_box(placed, port)[2]) / 2
    listed = set(north) == set(ports) and len(north) == len(ports)
    ordered = listed and all(centre_x(a) < centre_x(b) for a, b in zip(north, north[1:]))
    broken = next((f"{a} / {b}" for a, b in zip(north, north[1:]) if centre_x(a) >= centre_x(b)), "")
    checker.result("north order", listed and ordered,
                   f"{len(north)} pins in {TOP_NORTH_PIN_FILE}, {len(ports)} placed, "
                   f"order {'kept' if ordered else 'BROKEN' + (' at ' + broken if broken else '')}")

    # Bus in on the west and out on the east edge, in the written order, inside the strip
    bus = read_pin_file(ROOT / "flow" / "pins" / settings["BUS_PIN_FILE"][0])
    west = [port for edge, port in bus if edge == "west"]
    east = [port for edge, port in bus if edge == "east"]
    centre_y = lambda port: (pin_box(placed, port)[1] + pin_box(placed, port)[3]) / 2
    faults = [port for port in west if edge_of(placed, port) != "west"]
    faults += [port for port in east if edge_of(placed, port) != "east"]
    faults += [port for port in west + east if centre_y(port) > strip_top - halo]
    ordered = all(centre_y(a) < centre_y(b) for a, b in zip(west, west[1:])) and \
        all(centre_y(a) == centre_y(b) for a, b in zip(west, east))
    checker.result("bus pins", len(west) == len(east) > 0 and not faults and ordered,
                   f"{len(west)} a side, {len(faults)} off their edge or the strip, "
                   f"order {'kept' if ordered else 'BROKEN'}")

    # Register port and dclk pins on the west edge, the rest in the south gap
    others = [port for port, pin in placed.design["pins"].items()
              if pin["use"] == "SIGNAL" and port not in west and port not in east
              and not re.match(r"pl\d_(sense|drive)\[", port)]
    west_patterns = settings["WEST_PINS"]
    on_west = [p for p in others if any(re.fullmatch(w.replace("*", ".*"), p) for w in west_patterns)]
    south = [p for p in others if p not in on_west]
    wrong = [p for p in on_west if edge_of(placed, p) != "west" or centre_y(p) > strip_top - halo]
    checker.result("west pins", on_west and not wrong,
                   f"{len(on_west)} register port and dclk pins, {len(wrong)} off the west edge of the strip")
    gap_box = (max(placed.box(m)[2] for m in srams if placed.box(m)[2] <= middle) + round(side * dbu),
               min(placed.box(m)[0] for m in srams if placed.box(m)[0] >= middle) - round(side * dbu))
    wrong = [p for p in south if edge_of(placed, p) != "south"
             or not gap_box[0] <= (pin_box(placed, p)[0] + pin_box(placed, p)[2]) / 2 <= gap_box[1]]
    checker.result("south pins", south and not wrong,
                   f"{len(south)} pins in the gap {placed.um(gap_box[0]):.2f} to {placed.um(gap_box[1]):.2f} um, "
                   f"{len(wrong)} outside{': ' + wrong[0] if wrong else ''}")

    # dclk zone at the west end of the strip
    zone = (core[0], core[1], core[0] + round(checker.number("DCLK_ZONE_WIDTH") * dbu), strip_top - halo)
    members = [name for name in components
               if any(re.fullmatch(p.replace(".", "\\.").replace("*", ".*"), name)
                      for p in settings["DCLK_ZONE_CELLS"])]
    outside = [name for name in members if not inside(placed.box(name), zone)]
    checker.result("dclk zone", members and not outside,
                   f"{len(members)} bus, dclk reset and test mux cells, {len(outside)} outside "
                   f"x {placed.um(zone[0]):.0f} to {placed.um(zone[2]):.0f} um")

    # Register file zone over the queue SRAM. Of the synthesized cells only
    # the register file's may stand in it. Buffers that the flow adds later
    # follow their nets and may.
    west, east = (float(value) for value in settings["REGFILE_ZONE_X"])
    zone = (core[0] + round(west * dbu), core[1], core[0] + round(east * dbu),
            strip_top - halo - round(checker.number("REGFILE_ZONE_GAP") * dbu))
    patterns = [re.compile(p.replace(".", "\\.").replace("*", ".*")) for p in settings["REGFILE_ZONE_CELLS"]]
    members = [name for name in components if any(p.fullmatch(name) for p in patterns)]
    outside = [name for name in members if not inside(placed.box(name), zone)]
    synthesized = start.design["components"]
    intruders = [name for name, component in components.items()
                 if name in synthesized and name not in members and component["origin"]
                 and placed.cells[component["master"]]["class"] == "CORE"
                 and overlaps(placed.box(name), zone)]
    checker.result("register file zone", members and not outside and not intruders,
                   f"{len(members)} register file cells, {len(outside)} outside "
                   f"x {placed.um(zone[0]):.0f} to {placed.um(zone[2]):.0f} um, "
                   f"y to {placed.um(zone[3]):.2f} um, {len(intruders)} other synthesized cells inside"
                   f"{': ' + (outside + intruders)[0] if outside or intruders else ''}")

    checker.check_scan(placed)
    checker.check_layers(placed)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_floorplan.py LEVEL BUILD_DIR [PLACED_DEF]")
    level, build = sys.argv[1], Path(sys.argv[2])
    placed_def = Path(sys.argv[3]) if len(sys.argv) > 3 else build / "5_place.def"
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"))
    sram = Path(os.environ.get("SRAM_DIR", Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"))

    try:
        settings = read_settings(ROOT / "flow" / level / "settings.tcl")
        limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
        lefs = [platform / "lef" / "sg13g2_stdcell.lef"]
        lefs += [sram / "lef" / f"{cell}.lef" for cell in settings["MACRO_CELLS"]]
        if level == "seq_top":
            lefs.append(Path(sys.argv[2]).parent / "seq_plane" / "seq_plane.lef")
        cells = read_lef_cells(lefs)
        checker = Checker(level, build, settings, limits)
        start = Layout(read_def(build / "4_pdn.def"), cells)
        placed = Layout(read_def(placed_def), cells)
        if level == "seq_plane":
            check_plane(checker, start, placed)
        elif level == "seq_top":
            check_top(checker, start, placed)
        else:
            raise Fault(f"unknown level {level}")
    except (Fault, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {'input':<24} {type(error).__name__}: {error}")
        sys.exit(1)

    if checker.failed:
        sys.exit(f"check_floorplan.py: {level}: {checker.failed} checks failed")
    print(f"check_floorplan.py: {level}: all checks passed")


if __name__ == "__main__":
    main()
