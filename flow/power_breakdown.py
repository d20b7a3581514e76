#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : workload power by level, unit and kind
# ==========================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

from cell_classes import drive_kind, instance_classes, lef_classes, read_liberty
from check_floorplan import Fault, Layout, read_def, read_lef_cells

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w"]
SIGNOFF_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_HEADER = ["pin", "density_per_s", "duty", "clock"]
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "macro_power_mw", "placed_cells", "synth_cells")
SCALE_KEYS = ("fast_period_ns", "lp_period_ns", "lp_scale")

# Rows of the breakdown by kind, in order; leakage of every kind is its own row
KINDS = ("clock tree buffers and wire", "clock gates", "clock path logic",
         "registers, clock pins", "registers, data", "combinational logic",
         "setup repair buffers", "design-rule repair buffers", "hold repair buffers",
         "port buffers", "SRAM macros", "partitions", "remainder", "leakage")

# Kinds of the cells that the layout flow adds after synthesis
ADDED = ("port buffers", "clock tree", "setup repair", "hold repair", "design-rule repair",
         "antenna diodes", "ties", "scan", "logic remapped by repair", "other")

SETUP_PREFIX = "rebuffer"
HOLD_PREFIX = "hold"
RULE_PREFIXES = ("fanout", "load_slew", "max_cap", "max_length")
PORT_PREFIXES = ("input", "output")
SCAN_SWAP = re.compile(r"sg13g2_dfrbp(q?)_(\d)$")
INSTANCE_LINE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($")


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Fault(f"{where}: '{text}' is not finite")
    return value


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def read_table(path, header):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Fault(f"{path}: header is not {' '.join(header)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Fault(f"{path}:{index}: cannot read '{line[:120]}'")
        rows.append(fields)
    if not rows:
        raise Fault(f"{path} has no rows")
    return rows


def read_power(path, header=POWER_HEADER):
    """Internal, switching and leakage in mW, by instance."""
    power, cells = {}, {}
    for index, fields in enumerate(read_table(path, header), 2):
        name = plain(fields[0])
        if name in power:
            raise Fault(f"{path}:{index}: {name} twice")
        values = [number(text, f"{path}:{index}") * 1e3 for text in fields[2:5]]
        if len(header) == 6:
            total = number(fields[5], f"{path}:{index}") * 1e3
            if abs(total - sum(values)) > 1e-9 + 1e-6 * abs(total):
                raise Fault(f"{path}:{index}: total is not the sum of its parts")
        power[name] = values
        cells[name] = fields[1]
    return power, cells


def read_activity(path):
    found = {}
    for index, fields in enumerate(read_table(path, ACTIVITY_HEADER), 2):
        if fields[3] not in ("0", "1"):
            raise Fault(f"{path}:{index}: clock flag '{fields[3]}'")
        found[plain(fields[0])] = (number(fields[1], f"{path}:{index}"), number(fields[2], f"{path}:{index}"))
    return found


def read_scale(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    found = {}
    for index, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in SCALE_KEYS:
            raise Fault(f"{path}:{index}: cannot read '{line}'")
        found[fields[0]] = number(fields[1], f"{path}:{index}")
    for key in SCALE_KEYS:
        if key not in found:
            raise Fault(f"{path}: no {key}")
    if abs(found["lp_scale"] - found["fast_period_ns"] / found["lp_period_ns"]) > 1e-6:
        raise Fault(f"{path}: lp_scale is not the ratio of the periods")
    return found


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures")
    if not isinstance(figures, dict):
        raise Fault(f"{path} has no figures")
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise Fault(f"{path} has no figure {key}")
    return figures


def read_netlist(path):
    """Synthesized instances by plain name, with their cells."""
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) != "module":
            found[plain(match.group(2))] = match.group(1)
    if not found:
        raise Fault(f"{path}: no instances")
    return found


# --------------------------------------------------------------------------
# Kinds and units
# --------------------------------------------------------------------------
def power_kind(name, found, master, liberty):
    if found == "clock tree":
        view = liberty[master]
        if view["gate"]:
            return "clock gates"
        if drive_kind(view) in ("buffer", "inverter"):
            return "clock tree buffers and wire"
        return "clock path logic"
    if found == "flip-flops":
        return "registers"
    if found in ("logic", "logic remapped by repair"):
        return "combinational logic"
    if found == "repair buffers":
        if name.startswith(SETUP_PREFIX):
            return "setup repair buffers"
        if name.startswith(HOLD_PREFIX):
            return "hold repair buffers"
        if name.startswith(RULE_PREFIXES):
            return "design-rule repair buffers"
        if name.startswith(PORT_PREFIXES):
            return "port buffers"
        raise Fault(f"repair buffer {name} has no known prefix")
    if found == "port buffers":
        return "port buffers"
    if found == "macros":
        return "SRAM macros"
    if found == "partitions":
        return "partitions"
    if found in ("tie cells", "antenna diodes", "fill", "decap", "tap and endcap"):
        return "remainder"
    raise Fault(f"{name}: class {found} has no kind")


def fixed_unit(name, kind):
    """Unit given by the name or the kind, or None for a cell to trace."""
    if kind == "partitions":
        return name
    if kind in ("clock tree buffers and wire", "clock path logic", "clock gates") and "." not in name:
        return "(clock tree)"
    if kind == "port buffers":
        return "(port buffers)"
    if kind == "remainder" and not name.startswith("_"):
        if "." in name and name.startswith("u_"):
            return name.split(".")[0]
        return "(diodes, ties, fill)"
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    if kind == "registers":
        return "(top level)"
    return None


def assign_units(layout, kinds):
    """Unit of every cell. A cell without one in its name takes the units of
    the cells that its output reaches through other such cells, or failing
    those, of the cells that drive it: one unit, (shared) for several."""
    design = layout.design
    units, traced = {}, set()
    for raw in design["components"]:
        name = plain(raw)
        unit = fixed_unit(name, kinds[name])
        if unit is None:
            traced.add(raw)
        else:
            units[raw] = unit
    partitions = {raw for raw in design["components"] if kinds[plain(raw)] == "partitions"}

    inputs, outputs = defaultdict(list), defaultdict(list)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            direction = layout.cells[design["components"][inst]["master"]]["pins"].get(pin)
            if direction == "INPUT":
                inputs[inst].append(net)
                loads[net].append(inst)
            elif direction == "OUTPUT":
                outputs[inst].append(net)

    def spread(seeds, step, tags=None):
        tags = tags if tags is not None else defaultdict(set)
        queue = deque(tags)
        for raw, label in seeds:
            for other in step(raw):
                if other in traced and label not in tags[other]:
                    tags[other].add(label)
                    queue.append(other)
        while queue:
            raw = queue.popleft()
            for other in step(raw):
                if other in traced and not tags[raw] <= tags[other]:
                    tags[other] |= tags[raw]
                    queue.append(other)
        return tags

    def drivers(raw):
        for net in inputs[raw]:
            found = layout.driver(net)
            if found is not None and found[0] != "PIN":
                yield found[0]

    def followers(raw):
        for net in outputs[raw]:
            yield from loads[net]

    def label(raw, unit):
        if raw in partitions:
            return "(partitions)"
        return "(output ports)" if unit == "(port buffers)" else unit

    seeds = [(raw, label(raw, unit)) for raw, unit in units.items()
             if unit not in ("(clock tree)", "(diodes, ties, fill)")]
    sinks = defaultdict(set)
    for pin, body in design["pins"].items():
        net = layout.pin_net.get(("PIN", pin))
        found = layout.driver(net) if net is not None and body["direction"] == "OUTPUT" else None
        if found is not None and found[0] in traced:
            sinks[found[0]].add("(output ports)")
    sinks = spread(seeds, drivers, sinks)
    sources = spread([(raw, tag) for raw, tag in seeds if tag != "(output ports)"], followers)

    for raw in traced:
        found = sinks[raw] - {"(output ports)", "(partitions)"}
        if not found:
            found = sources[raw] - {"(partitions)"}
        if len(found) == 1:
            units[raw] = found.pop()
        elif found:
            units[raw] = "(shared)"
        elif "(partitions)" in sinks[raw]:
            units[raw] = "(partition inputs)"
        elif "(partitions)" in sources[raw]:
            units[raw] = "(partition outputs)"
        elif sinks[raw]:
            units[raw] = "(output ports)"
        else:
            units[raw] = "(no load)"
    return {plain(raw): unit for raw, unit in units.items()}


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def gate_sinks(layout, liberty, inst):
    """Registers and macros clocked through the gate's output."""
    design = layout.design
    net = layout.pin_net.get((inst, "GCLK"))
    if net is None:
        raise Fault(f"clock gate {inst} has no GCLK net")
    count = 0
    for load, _ in layout.loads(net):
        view = liberty.get(design["components"][load]["master"])
        if view is None or view["sequential"]:
            count += 1
    return count


# --------------------------------------------------------------------------
# One level
# --------------------------------------------------------------------------
class Level:
    def __init__(self, name, def_path, clocks, synth, signoff, power_dir, lef, lef_class, liberty, levels):
        self.name = name
        signoff, power_dir = Path(signoff), Path(power_dir)
        self.figures = read_figures(signoff / "report.json")
        self.signed, _ = read_power(signoff / "power" / "instances.tsv", SIGNOFF_HEADER)
        self.fast, self.cells = read_power(power_dir / "func_fast.tsv")
        self.clock, _ = read_power(power_dir / "clock_pins.tsv")
        self.lp, _ = read_power(power_dir / "func_lp.tsv")
        self.activity = read_activity(power_dir / "activity.tsv")
        self.scale = read_scale(power_dir / "scale.txt")
        for label, table in (("clock pins", self.clock), ("func_lp", self.lp), ("sign-off", self.signed)):
            if set(table) != set(self.fast):
                extra = sorted(set(table) ^ set(self.fast))
                raise Fault(f"{name}: the {label} table holds other instances than func_fast, first {extra[0]}")
        self.synth = read_netlist(synth)

        design = read_def(def_path)
        self.layout = Layout(design, lef)
        classes, _ = instance_classes(self.layout, lef_class, liberty, clocks.split(","), levels)
        self.classes = {plain(raw): found for raw, found in classes.items()}
        self.masters = {plain(raw): component["master"] for raw, component in design["components"].items()}
        self.raw = {plain(raw): raw for raw in design["components"]}
        if set(self.classes) != set(self.fast):
            extra = sorted(set(self.classes) ^ set(self.fast))
            raise Fault(f"{name}: the DEF holds other instances than the power table, first {extra[0]}")
        for inst, master in self.masters.items():
            if self.cells[inst] != master:
                raise Fault(f"{name}: {inst} is {self.cells[inst]} in the power table, {master} in the DEF")
        self.kinds = {inst: power_kind(inst, found, self.masters[inst], liberty)
                      for inst, found in self.classes.items()}
        self.units = assign_units(self.layout, self.kinds)
        self.liberty = liberty

    def total(self, table):
        return sum(sum(values) for values in table.values())


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
def table(header, rows, intro):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()
    return [intro, "", rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule, ""]


def mw(value):
    return f"{0.0 if abs(value) < 5e-5 else value:.4f}"


def breakdown(level, partition_total, partition_signed, copies):
    dynamic = defaultdict(float)
    signed = defaultdict(float)
    for inst, (internal, switching, leakage) in level.fast.items():
        kind = level.kinds[inst]
        signed_values = level.signed[inst]
        if kind == "registers":
            clock_part = sum(level.clock[inst][:2])
            dynamic["registers, clock pins"] += clock_part
            dynamic["registers, data"] += internal + switching - clock_part
            signed["registers"] += sum(signed_values[:2])
        else:
            dynamic[kind] += internal + switching
            signed[kind] += sum(signed_values[:2])
        dynamic["leakage"] += leakage
        signed["leakage"] += signed_values[2]
    if copies:
        dynamic["partitions"] += copies * partition_total
        signed["partitions"] += copies * partition_signed
    return dynamic, signed


def report(levels, source):
    lines = []
    by_name = {level.name: level for level in levels}
    top = levels[-1]
    totals, lp_totals, signed_totals = {}, {}, {}
    copies = {}

    # Kinds of each level
    for level in levels:
        count = Counter(level.masters[inst] for inst in level.masters if level.kinds[inst] == "partitions")
        level_copies = sum(count.values())
        partition = None
        if level_copies:
            if len(count) != 1 or next(iter(count)) not in by_name:
                raise Fault(f"{level.name}: partitions {dict(count)} are not among the levels given before it")
            partition = next(iter(count))
            if partition not in totals:
                raise Fault(f"{level.name}: partition {partition} must be given before it")
            copies[level.name] = (partition, level_copies)
        own = level.total(level.fast)
        own_lp = level.total(level.lp)
        totals[level.name] = own + (level_copies * totals[partition] if partition else 0.0)
        lp_totals[level.name] = own_lp + (level_copies * lp_totals[partition] if partition else 0.0)
        signed_partition = by_name[partition].figures["power_mw"] if partition else 0.0
        dynamic, signed = breakdown(level, totals.get(partition, 0.0), signed_partition, level_copies)
        parts = sum(dynamic[kind] for kind in KINDS)
        if abs(parts - totals[level.name]) > 1e-6:
            raise Fault(f"{level.name}: the kinds add up to {parts:.6f} mW, the table to {totals[level.name]:.6f}")
        signoff = level.figures["power_mw"]
        signed_sum = sum(signed.values())
        signed_totals[level.name] = signoff

        rows = []
        for kind in KINDS:
            if kind == "partitions" and not level_copies:
                continue
            rows.append([kind, mw(dynamic[kind]), f"{abs(100 * dynamic[kind] / parts):.1f}"])
        rows.append(["sum of the parts", mw(parts), "100.0"])
        rows.append(["gap to sign-off", mw(signoff - parts), f"{100 * (signoff - parts) / parts:+.1f}"])
        rows.append(["sign-off power_mw", mw(signoff), ""])
        lines += table(["Kind", "mW", "Share %"], rows,
                       f"{level.name}: power at the workload by kind, func_fast, typical corner "
                       f"(source data: {source}). Each kind is its cells' internal and switching power, "
                       f"and leakage is the row of its own."
                       + (f" The partitions count at {level_copies} times {partition}'s sum." if level_copies else ""))

        # Gap by kind
        merged = dict(dynamic)
        merged["registers"] = merged.pop("registers, clock pins") + merged.pop("registers, data")
        rows = []
        for kind in ("clock tree buffers and wire", "clock gates", "clock path logic", "registers",
                     "combinational logic", "setup repair buffers", "design-rule repair buffers",
                     "hold repair buffers", "port buffers", "SRAM macros", "partitions", "remainder", "leakage"):
            if kind == "partitions" and not level_copies:
                continue
            ours, theirs = merged.get(kind, 0.0), signed.get(kind, 0.0)
            rows.append([kind, mw(ours), mw(theirs), mw(theirs - ours)])
        rows.append(["sum", mw(parts), mw(signed_sum), mw(signed_sum - parts)])
        lines += table(["Kind", "This analysis mW", "Sign-off's table mW", "Sign-off less this mW"], rows,
                       f"{level.name}: the same kinds summed from sign-off's own instance table "
                       f"(power/instances.tsv), against sign-off's power_mw of {signoff:.4f} mW"
                       + (f", with the partitions at {level_copies} times {partition}'s power_mw." if level_copies else "."))

    # By level
    rows = []
    for level in levels:
        partition, level_copies = copies.get(level.name, (None, 0))
        rows.append([level.name, mw(level.total(level.fast)),
                     str(level_copies) if level_copies else "-",
                     mw(totals[level.name]), mw(signed_totals[level.name]),
                     mw(signed_totals[level.name] - totals[level.name]),
                     mw(level.total(level.lp)), mw(lp_totals[level.name])])
    lines += table(["Level", "Own cells mW", "Partitions", "Level mW", "Sign-off mW", "Gap mW",
                    "func_lp own mW", "func_lp level mW"], rows,
                   f"Power by level at the workload (source data: {source}). func_lp runs the same workload "
                   f"a cycle at {top.scale['lp_period_ns']:g} ns, every rate scaled by {top.scale['lp_scale']:.6f}.")

    # By unit
    for level in levels:
        total = totals[level.name]
        partition, level_copies = copies.get(level.name, (None, 0))
        units = defaultdict(lambda: [0, 0.0, 0.0])
        for inst, values in level.fast.items():
            unit = level.units[inst]
            if level.kinds[inst] == "partitions":
                units[unit][2] += totals[partition]
            if level.kinds[inst] == "remainder" and level.classes[inst] in ("fill", "decap", "tap and endcap"):
                continue
            units[unit][0] += 1
            if level.kinds[inst] == "registers":
                units[unit][1] += sum(values)
            units[unit][2] += sum(values)
        rows = [[unit, f"{cells:,}", mw(registers), mw(power), f"{100 * power / total:.1f}"]
                for unit, (cells, registers, power) in sorted(units.items(), key=lambda item: -item[1][2])]
        rows.append(["total", f"{sum(item[0] for item in units.values()):,}", mw(sum(item[1] for item in units.values())),
                     mw(sum(item[2] for item in units.values())), "100.0"])
        lines += table(["Unit", "Cells", "Registers mW", "Total mW", "Share %"], rows,
                       f"{level.name}: power by unit with leakage (fill cells left out). A cell named by synthesis "
                       f"alone takes the unit of the cells that its output reaches.")

    # Register groups
    for level in levels:
        reference = max(level.activity[f"{inst}/CLK"][0] for inst in level.fast
                        if level.kinds[inst] == "registers" and f"{inst}/CLK" in level.activity)
        groups = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        free, free_clock = 0, 0.0
        for inst, values in level.fast.items():
            if level.kinds[inst] != "registers":
                continue
            clock = level.activity.get(f"{inst}/CLK")
            data = level.activity.get(f"{inst}/Q")
            if clock is None or data is None:
                raise Fault(f"{level.name}: no activity of the CLK or Q pin of register {inst}")
            group = groups[register_group(inst)]
            gated = clock[0] < 0.99 * reference
            group[0] += 1
            group[1] += gated
            group[2] += data[0] / reference
            group[3] += sum(level.clock[inst][:2])
            group[4] += sum(values)
            if not gated:
                free += 1
                free_clock += sum(level.clock[inst][:2])
        ranked = sorted(groups.items(), key=lambda item: -item[1][4])[:20]
        rows = [[name, str(count), "gated" if gated == count else ("free" if gated == 0 else f"{gated} gated"),
                 f"{toggles / count:.4f}", mw(clock), mw(total)]
                for name, (count, gated, toggles, clock, total) in ranked]
        lines += table(["Register group", "Flops", "Clock", "Q toggles / cycle", "Clock pins mW", "Total mW"], rows,
                       f"{level.name}: the 20 register groups of highest power. {free:,} of "
                       f"{sum(group[0] for group in groups.values()):,} flops run on the free clock, "
                       f"at {1e3 * free_clock / max(free, 1):.2f} uW each for their clock pins.")

    # Clock gates
    for level in levels:
        rows = []
        for inst in sorted(level.fast):
            if level.kinds[inst] != "clock gates":
                continue
            clock = level.activity.get(f"{inst}/CLK")
            gated = level.activity.get(f"{inst}/GCLK")
            if clock is None or gated is None or clock[0] <= 0:
                raise Fault(f"{level.name}: no activity of the CLK or GCLK pin of gate {inst}")
            rows.append([inst, str(gate_sinks(level.layout, level.liberty, level.raw[inst])),
                         f"{gated[0] / clock[0]:.5f}", f"{100 * (1 - gated[0] / clock[0]):.2f}",
                         mw(sum(level.fast[inst]))])
        if rows:
            lines += table(["Clock gate", "Sinks", "On share", "Off %", "Gate mW"], rows,
                           f"{level.name}: each clock gate's share of cycles with its clock off, 1 less the "
                           f"ratio of GCLK to CLK transitions in the workload.")

    # Added cells
    for level in levels:
        lines += added_cells(level)
    return lines


def added_cells(level):
    layout = level.layout
    area = {}
    for raw, component in layout.design["components"].items():
        area[plain(raw)] = layout.area(raw)
    apart = {"fill", "decap", "tap and endcap"}
    placed = {inst for inst, found in level.classes.items() if found not in apart | {"macros", "partitions"}}
    synthesized = {inst for inst, cell in level.synth.items() if cell.startswith("sg13g2_")}
    added = placed - synthesized
    removed = synthesized - placed
    kept = placed & synthesized
    if len(synthesized) + len(added) - len(removed) != len(placed):
        raise Fault(f"{level.name}: cell counts do not add up")

    rows_by_kind = defaultdict(lambda: [0, 0.0, 0.0])
    for inst in added:
        found = level.classes[inst]
        if found == "antenna diodes":
            kind = "antenna diodes"
        elif found == "tie cells":
            kind = "ties"
        elif found == "clock tree":
            kind = "clock tree"
        elif found == "port buffers" or inst.startswith(PORT_PREFIXES):
            kind = "port buffers"
        elif inst.startswith(SETUP_PREFIX):
            kind = "setup repair"
        elif inst.startswith(HOLD_PREFIX):
            kind = "hold repair"
        elif inst.startswith(RULE_PREFIXES):
            kind = "design-rule repair"
        elif found == "logic remapped by repair":
            kind = "logic remapped by repair"
        else:
            kind = "other"
        row = rows_by_kind[kind]
        row[0] += 1
        row[1] += area[inst]
        row[2] += sum(level.fast[inst])
    swaps = [inst for inst in kept if SCAN_SWAP.match(level.synth[inst])
             and level.masters[inst] == SCAN_SWAP.sub(r"sg13g2_sdfrbp\1_\2", level.synth[inst])]
    swapped = len(swaps)
    resized = sum(1 for inst in kept if level.masters[inst] != level.synth[inst]
                  and not SCAN_SWAP.match(level.synth[inst]))
    cells = layout.cells
    swap_area = sum(area[inst] - cells[level.synth[inst]]["width"] * cells[level.synth[inst]]["height"]
                    for inst in swaps)

    rows = []
    for kind in ADDED:
        count, cells_area, power = rows_by_kind.get(kind, (0, 0.0, 0.0))
        rows.append([kind, f"{count:,}", f"{cells_area:,.0f}", mw(power)])
    rows.append(["added", f"{len(added):,}", f"{sum(area[inst] for inst in added):,.0f}",
                 mw(sum(sum(level.fast[inst]) for inst in added))])
    rows.append(["synthesized cells removed", f"-{len(removed):,}", "", ""])
    rows.append(["synthesized cells", f"{len(synthesized):,}", "", ""])
    rows.append(["placed cells", f"{len(placed):,}", f"{sum(area[inst] for inst in placed):,.0f}", ""])
    fill = [inst for inst, found in level.classes.items() if found in apart]
    rows.append(["fill and tap (apart)", f"{len(fill):,}", f"{sum(area[inst] for inst in fill):,.0f}", ""])
    intro = (f"{level.name}: cells that the layout flow added after synthesis, by kind, with their area (um2) "
             f"and power at the workload. Of the synthesized cells kept, {swapped:,} flops were swapped for "
             f"scan flops in place ({swap_area:+,.0f} um2) and {resized:,} others were resized. Sign-off counts "
             f"{int(level.figures['synth_cells']):,} synthesized and {int(level.figures['placed_cells']):,} placed cells.")
    lines = table(["Added kind", "Cells", "Area um2", "mW"], rows, intro)
    if len(placed) != int(level.figures["placed_cells"]) or len(synthesized) != int(level.figures["synth_cells"]):
        raise Fault(f"{level.name}: {len(synthesized)} synthesized and {len(placed)} placed cells, sign-off "
                    f"counts {level.figures['synth_cells']} and {level.figures['placed_cells']}")
    return lines


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "DEF", "CLOCKS", "SYNTH", "SIGNOFF", "POWER"),
                        help="clock ports separated by commas; partitions before the top")
    parser.add_argument("--source", required=True, help="run or folder that the inputs come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef_cells(args.lef)
    lef_class = lef_classes(args.lef)
    liberty = read_liberty(args.liberty)
    names = [entry[0] for entry in args.level]
    levels = [Level(*entry, lef, lef_class, liberty, names) for entry in args.level]
    lines = report(levels, args.source)
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError, IndexError, ValueError) as error:
        print(f"power_breakdown.py: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
