#!/usr/bin/env python3
# ==========================================================================
# cell_classes.py : placed cells of each level by class
# ==========================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import Fault, Layout, read_def, read_lef_cells

# Instance names that the layout flow gives to the cells it adds
REPAIR_PREFIXES = ("rebuffer", "hold", "fanout", "load_slew", "max_cap", "max_length")
PORT_PREFIXES = ("input", "output")
REMAP_PREFIX = "remap"
SYNTHESIS_NAME = re.compile(r"_\d+_$")
RTL_NAME = re.compile(r"u_\w")

# Cells that count toward the placed total, in the order of the table
COUNTED = ("logic", "logic remapped by repair", "tie cells", "flip-flops", "clock tree",
           "repair buffers", "port buffers", "antenna diodes")
APART = ("fill", "decap", "tap and endcap")


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
def groups(text):
    """Top-level groups of a Liberty body, as (kind, argument, body), and the
    body's own attribute text with every group taken out."""
    found, own, at, depth, start = [], [], 0, 0, None
    head = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while at < len(text):
        if depth == 0:
            match = head.search(text, at)
            if not match:
                own.append(text[at:])
                break
            own.append(text[at:match.start()])
            kind, argument, start = match.group(1), match.group(2).strip().strip('"'), match.end()
            depth, at = 1, match.end()
            continue
        brace = re.compile(r"[{}]").search(text, at)
        if not brace:
            raise Fault(f"Liberty: unclosed group {kind} ({argument})")
        depth += 1 if brace.group() == "{" else -1
        at = brace.end()
        if depth == 0:
            found.append((kind, argument, text[start:brace.start()]))
    return found, "".join(own)


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = text.replace("\\\n", " ")
        library, _ = groups(text)
        if len(library) != 1 or library[0][0] != "library":
            raise Fault(f"{path}: no single library group")
        for kind, name, body in groups(library[0][2])[0]:
            if kind != "cell":
                continue
            inner, own = groups(body)
            kinds = {group[0] for group in inner}
            pins = {}
            for pin_kind, pin, pin_body in inner:
                if pin_kind != "pin":
                    continue
                _, pin_own = groups(pin_body)
                pins[pin] = (attribute(pin_own, "direction"), attribute(pin_own, "function"))
            cells[name] = {
                "gate": attribute(own, "clock_gating_integrated_cell") is not None,
                "sequential": bool(kinds & {"ff", "latch", "ff_bank", "latch_bank", "statetable"}),
                "pins": pins}
    return cells


def drive_kind(view):
    """'buffer', 'inverter', 'tie' or None, from the output functions."""
    inputs = [pin for pin, (direction, _) in view["pins"].items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in view["pins"].items()
               if direction == "output"]
    if len(outputs) != 1 or outputs[0][1] is None:
        return None
    function = outputs[0][1].replace(" ", "").replace("(", "").replace(")", "")
    if not inputs and function in ("0", "1"):
        return "tie"
    if len(inputs) == 1 and function == inputs[0]:
        return "buffer"
    if len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


def lef_classes(paths):
    """Full LEF class of every macro, such as 'CORE SPACER'."""
    found = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", Path(path).read_text(), re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            found[match.group(1)] = " ".join(kind.group(1).split()) if kind else "CORE"
    return found


# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------
def clock_cells(layout, liberty, clocks):
    """Cells that a clock passes from the given ports on its way to register
    and macro clock pins."""
    design = layout.design
    passed, nets, seen = set(), [], set()
    for port in clocks:
        if port not in design["pins"]:
            raise Fault(f"clock port {port} is not a pin of the DEF")
        net = layout.pin_net.get(("PIN", port))
        if net is None:
            raise Fault(f"clock port {port} has no net")
        nets.append(net)
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            lef = layout.cells[master]
            if lef["class"] != "CORE" or lef["pins"].get(pin) != "INPUT":
                continue
            view = liberty.get(master)
            if view is None:
                raise Fault(f"no Liberty view of {master} ({inst})")
            if view["sequential"] and not view["gate"]:
                continue
            passed.add(inst)
            for out, direction in lef["pins"].items():
                after = layout.pin_net.get((inst, out))
                if direction == "OUTPUT" and after is not None:
                    nets.append(after)
    return passed


# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------
def reaches_port(layout, liberty, inst, steps=4):
    """True where a net of the cell reaches a port, directly or through up to
    'steps' buffers, such as a hold buffer put between the port buffer and
    its pin."""
    design = layout.design
    cells, seen = [inst], {inst}
    for _ in range(steps + 1):
        following = []
        for cell in cells:
            for pin in layout.cells[design["components"][cell]["master"]]["pins"]:
                net = layout.pin_net.get((cell, pin))
                for other, _ in design["nets"].get(net, []) if net else []:
                    if other == "PIN":
                        return True
                    view = liberty.get(design["components"][other]["master"])
                    if other not in seen and view and drive_kind(view) in ("buffer", "inverter"):
                        seen.add(other)
                        following.append(other)
        cells = following
    return False


def instance_classes(layout, lef_class, liberty, clocks, levels):
    """Class of every component by name, and the details of the count."""
    design = layout.design
    on_clock = clock_cells(layout, liberty, clocks)
    found_by_inst, detail = {}, Counter()
    for inst, component in design["components"].items():
        master = component["master"]
        if component["status"] not in ("PLACED", "FIXED"):
            raise Fault(f"component {inst} ({master}) is {component['status']}")
        lef = layout.cells[master]
        kind = lef_class.get(master)
        if kind is None:
            raise Fault(f"no LEF class for {master} ({inst})")
        if kind == "BLOCK":
            found = "partitions" if master in levels else "macros"
        elif kind == "CORE SPACER":
            found = "decap" if "decap" in master else "fill"
        elif kind in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"):
            found = "tap and endcap"
        elif kind == "CORE ANTENNACELL":
            found = "antenna diodes"
        elif kind != "CORE":
            raise Fault(f"{inst}: LEF class {kind} of {master} has no class here")
        else:
            view = liberty.get(master)
            if view is None:
                raise Fault(f"no Liberty view of {master} ({inst})")
            drive = drive_kind(view)
            buffer_like = drive in ("buffer", "inverter")
            if inst in on_clock:
                found = "clock tree"
                if not buffer_like:
                    detail[f"clock tree, {master}"] += 1
            elif view["gate"]:
                raise Fault(f"clock gate {inst} is on no traced clock net")
            elif view["sequential"]:
                found = "flip-flops"
            elif drive == "tie":
                found = "tie cells"
            elif inst.startswith(REPAIR_PREFIXES):
                if not buffer_like:
                    raise Fault(f"{inst}: repair name on {master}, which is no buffer")
                found = "repair buffers"
            elif inst.startswith(PORT_PREFIXES):
                if not buffer_like:
                    raise Fault(f"{inst}: port buffer name on {master}, which is no buffer")
                if reaches_port(layout, liberty, inst):
                    found = "port buffers"
                else:
                    # A repair can rebuild a port's buffer tree around a
                    # kept port buffer and leave that buffer on another net
                    found = "repair buffers"
                    detail[f"port buffer moved by repair, {master}"] += 1
            elif inst.startswith(REMAP_PREFIX):
                found = "logic remapped by repair"
            elif SYNTHESIS_NAME.match(inst) or RTL_NAME.match(inst):
                found = "logic"
            elif inst.startswith(("clkbuf", "clk_")):
                raise Fault(f"clock tree name {inst} is on no traced clock net")
            else:
                raise Fault(f"{inst} ({master}) fits no class")
        found_by_inst[inst] = found
    return found_by_inst, detail


def classify(layout, lef_class, liberty, clocks, levels):
    found_by_inst, detail = instance_classes(layout, lef_class, liberty, clocks, levels)
    return Counter(found_by_inst.values()), detail


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "DEF", "CLOCKS"),
                        help="clock ports separated by commas; partitions before the top")
    parser.add_argument("--estimate", action="append", default=[], metavar="NAME=CELLS")
    parser.add_argument("--estimate-total", type=int)
    args = parser.parse_args()

    cells = read_lef_cells(args.lef)
    lef_class = lef_classes(args.lef)
    liberty = read_liberty(args.liberty)
    names = [name for name, _, _ in args.level]
    estimates = {}
    for item in args.estimate:
        name, _, value = item.partition("=")
        if name not in names or not value.isdigit():
            raise Fault(f"cannot read estimate '{item}'")
        estimates[name] = int(value)

    placed, copies, tables = {}, Counter(), {}
    for name, def_file, clock_list in args.level:
        text = Path(def_file).read_text()
        declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
        design = read_def(def_file)
        if not declared or int(declared.group(1)) != len(design["components"]):
            raise Fault(f"{def_file}: {len(design['components'])} components read, "
                        f"{declared.group(1) if declared else 'no count'} declared")
        for inst, component in design["components"].items():
            if component["master"].startswith(("+", "(")):
                raise Fault(f"{def_file}: cannot read component {inst}, it names no cell")
        layout = Layout(design, cells)
        classes, detail = classify(layout, lef_class, liberty, clock_list.split(","), names)
        for inst, component in design["components"].items():
            if component["master"] in names:
                copies[component["master"]] += 1
        placed[name] = sum(classes[kind] for kind in COUNTED)
        tables[name] = (classes, detail)

    # Per level
    for name in names:
        classes, detail = tables[name]
        print(f"{name}")
        print(f"  {'Class':<28} {'Cells':>8} {'Share':>7}")
        for kind in COUNTED:
            print(f"  {kind:<28} {classes[kind]:>8,} {100 * classes[kind] / placed[name]:>6.1f}%")
        print(f"  {'placed cells':<28} {placed[name]:>8,}")
        for kind in APART + ("macros", "partitions"):
            print(f"  {kind:<28} {classes[kind]:>8,}")
        for key, count in sorted(detail.items()):
            print(f"  {key:<28} {count:>8,}")
        print()

    # Whole design on the estimate's basis
    top = names[-1]
    for name in names[:-1]:
        if copies[name] == 0:
            raise Fault(f"{top} places no {name}")
    total = placed[top] + sum(copies[name] * placed[name] for name in names[:-1])
    print(f"  {'Level':<28} {'Copies':>6} {'Placed':>8} {'Estimate':>9} {'Ratio':>6}")
    rows = [(name, 1 if name == top else copies[name], placed[name], estimates.get(name))
            for name in names]
    rows.append(("total", "", total, args.estimate_total))
    for name, count, cells_placed, estimate in rows:
        shown = f"{estimate:,}" if estimate else "-"
        ratio = f"{cells_placed / estimate:.2f}" if estimate else "-"
        print(f"  {name:<28} {count:>6} {cells_placed:>8,} {shown:>9} {ratio:>6}")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError, IndexError, ValueError) as error:
        print(f"cell_classes.py: {error}", file=sys.stderr)
        sys.exit(1)
