#!/usr/bin/env python3
# ============================================================================
# clkmux_cells.py : oscillator mux cells cut from a routed top netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MODULE_NAME = "seq_clkmux_cells"

# Top ports that the cut may reach, and those it must reach
INPUT_PORTS = ["osc_fast", "osc_lp", "osc_sel_lp", "rst_n", "test_mode", "scan_clk", "scan_en"]
REQUIRED_PORTS = {"osc_fast", "osc_lp", "osc_sel_lp", "rst_n", "test_mode", "scan_clk"}
SCAN_DATA_PORT = "scan_data"
SCAN_DATA_PIN = "SCD"

MUX_PREFIX = "u_clkmux."
SYNC_PREFIX = "u_core_rstsync."
TEST_MUX = "u_core_testmux.u_mux"
TEST_MUX_CLOCK_PIN = "A0"
TEST_MUX_OUTPUT_PIN = "X"
SECOND_ENABLES = {"fast_en": "u_clkmux.fast_en", "lp_en": "u_clkmux.lp_en"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Fault(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================

# A net as written: an escaped or plain name, a bus bit, or a constant
class Net:
    def __init__(self, name, escaped=False, constant=False):
        self.name = name
        self.escaped = escaped
        self.constant = constant

    def key(self):
        return ("\\" if self.escaped else "") + self.name

    def verilog(self):
        return f"\\{self.name} " if self.escaped else self.name


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("escaped", escaped)
        elif word is not None:
            yield ("word", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Reader:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.index = 0
        self.source = source

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise Fault(f"{self.source}: expected {value or kind}, found {item[1]!r} at token {self.index}")
        self.index += 1
        return item

    def name(self):
        kind, text = self.take()
        if kind not in ("escaped", "word"):
            raise Fault(f"{self.source}: expected a name, found {text!r}")
        return text, kind == "escaped"

    def expression(self):
        kind, text = self.peek()
        if kind == "mark" and text == ")":
            return None
        if kind == "mark" and text == "{":
            self.take()
            parts = [self.expression()]
            while self.peek() == ("mark", ","):
                self.take()
                parts.append(self.expression())
            self.take("mark", "}")
            return parts
        if kind == "number":
            self.take()
            if self.peek() == ("mark", "'"):
                raise Fault(f"{self.source}: unparsed constant after {text}")
            return Net(text, constant=True)
        name, escaped = self.name()
        if self.peek() == ("mark", "["):
            self.take()
            bit = self.take("number")[1]
            if self.peek() == ("mark", ":"):
                raise Fault(f"{self.source}: part select {name}[{bit}:...] on a pin")
            self.take("mark", "]")
            if escaped:
                raise Fault(f"{self.source}: bit select of an escaped name {name}")
            name = f"{name}[{bit}]"
        return Net(name, escaped=escaped)


def read_netlist(path, top):
    reader = Reader(Path(path).read_text(), path)
    ports = {}
    instances = {}
    assigns = []
    found = False
    while reader.peek()[0] != "end":
        kind, word = reader.take()
        if word != "module":
            raise Fault(f"{path}: text outside a module: {word!r}")
        name, _ = reader.name()
        inside = name == top
        found = found or inside
        while reader.peek() != ("mark", ";"):
            reader.take()
        reader.take()
        while True:
            kind, word = reader.peek()
            if kind == "end":
                raise Fault(f"{path}: module {name} has no endmodule")
            if word == "endmodule":
                reader.take()
                break
            if word in ("input", "output", "inout", "wire"):
                reader.take()
                width = None
                if reader.peek() == ("mark", "["):
                    reader.take()
                    high = int(reader.take("number")[1])
                    reader.take("mark", ":")
                    low = int(reader.take("number")[1])
                    reader.take("mark", "]")
                    width = (high, low)
                while True:
                    declared, escaped = reader.name()
                    if inside and word != "wire":
                        if width is None:
                            ports[declared] = word
                        else:
                            for bit in range(min(width), max(width) + 1):
                                ports[f"{declared}[{bit}]"] = word
                    if reader.peek() == ("mark", ","):
                        reader.take()
                        continue
                    reader.take("mark", ";")
                    break
                continue
            if word == "assign":
                reader.take()
                left = reader.expression()
                reader.take("mark", "=")
                right = reader.expression()
                reader.take("mark", ";")
                if inside:
                    assigns.append((left, right))
                continue
            cell, _ = reader.name()
            if reader.peek() == ("mark", "#"):
                raise Fault(f"{path}: parameters on an instance of {cell}")
            instance, _ = reader.name()
            reader.take("mark", "(")
            pins = {}
            while reader.peek() != ("mark", ")"):
                reader.take("mark", ".")
                pin, _ = reader.name()
                reader.take("mark", "(")
                pins[pin] = reader.expression()
                reader.take("mark", ")")
                if reader.peek() == ("mark", ","):
                    reader.take()
            reader.take("mark", ")")
            reader.take("mark", ";")
            if inside:
                if instance in instances:
                    raise Fault(f"{path}: instance {instance} appears twice")
                instances[instance] = (cell, pins)
    if not found:
        raise Fault(f"{path}: no module {top}")
    return ports, instances, assigns


def flatten(values):
    for value in values:
        if isinstance(value, list):
            yield from flatten(value)
        elif value is not None:
            yield value


# ============================================================================
# Cell models
# ============================================================================

def read_models(model_path, primitive_path):
    primitives = Path(primitive_path).read_text()
    stateful = set()
    for match in re.finditer(r"primitive\s+(\w+)\s*\((.*?)endprimitive", primitives, re.S):
        if re.search(r"\breg\b", match.group(2)):
            stateful.add(match.group(1))
    if not stateful:
        raise Fault(f"{primitive_path}: no sequential primitive found")

    models = {}
    text = re.sub(r"//[^\n]*", "", Path(model_path).read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
        name, body = match.groups()
        directions = {}
        for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
            for port in names.split(","):
                port = port.strip()
                if port:
                    directions[port] = kind
        used = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\([^)]*\)\s*)?\w*\s*\(", body, re.M))
        if used & stateful:
            role = "register"
        elif used & {"bufif0", "bufif1", "notif0", "notif1"} or "inout" in directions.values():
            role = "three-state"
        else:
            role = "logic"
        models[name] = (directions, role)
    if not models:
        raise Fault(f"{model_path}: no cell models found")
    return models


# ============================================================================
# Cut
# ============================================================================

class Design:
    def __init__(self, netlist, models):
        self.ports, self.instances, assigns = netlist
        self.models = models
        if assigns:
            raise Fault(f"{len(assigns)} assign statements in the flat netlist, first {assigns[0][0].key()}")
        self.drivers = {}
        self.loads = {}
        self.macro_nets = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in models:
                for net in flatten(pins.values()):
                    self.macro_nets.setdefault(net.key(), name)
                continue
            directions = models[cell][0]
            for pin, net in pins.items():
                if isinstance(net, list):
                    raise Fault(f"instance {name} of {cell} has a concatenation on pin {pin}")
                if pin not in directions:
                    raise Fault(f"instance {name} of {cell} has no pin {pin} in the model")
                if net is None or net.constant:
                    continue
                if directions[pin] == "output":
                    if net.key() in self.drivers:
                        raise Fault(f"net {net.key()} has two drivers, {self.drivers[net.key()][0]} and {name}")
                    self.drivers[net.key()] = (name, pin)
                else:
                    self.loads.setdefault(net.key(), []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)

    def role(self, name):
        cell = self.instances[name][0]
        return self.models[cell][1] if cell in self.models else f"block {cell}"

    def pins(self, name, kind):
        cell, pins = self.instances[name]
        directions = self.models[cell][0]
        return [(pin, net) for pin, net in sorted(pins.items())
                if net is not None and not net.constant and (directions[pin] == "output") == (kind == "output")]

    def output(self, name):
        outputs = self.pins(name, "output")
        if len(outputs) != 1:
            raise Fault(f"{name} has {len(outputs)} connected outputs")
        return outputs[0][1]

    def driver(self, net, where):
        if net.key() in self.drivers:
            return self.drivers[net.key()]
        if net.key() in self.macro_nets:
            source = self.macro_nets[net.key()]
            raise Fault(f"net {net.key()} at {where} comes from {source}, "
                        f"an instance of {self.instances[source][0]}, which has no cell model")
        raise Fault(f"net {net.key()} at {where} has no driver")

    def ports_in_cone(self, start, limit=500):
        found = set()
        queue = [start]
        seen = set()
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > limit:
                raise Fault(f"cone of {start} exceeds {limit} cells")
            for pin, net in self.pins(name, "input"):
                source, source_pin = self.driver(net, f"{name}.{pin}")
                if source is None:
                    found.add(source_pin)
                elif self.role(source) == "logic":
                    queue.append(source)
        return found


def cut(design):
    instances = design.instances
    role = design.role

    # Registers of the mux and of the core reset synchronizer
    for name in instances:
        if name.startswith((MUX_PREFIX, SYNC_PREFIX)) and role(name) not in ("register", "logic"):
            raise Fault(f"{name} of {instances[name][0]} is neither a register nor logic")
    registers = sorted(name for name in instances
                       if name.startswith((MUX_PREFIX, SYNC_PREFIX)) and role(name) == "register")
    mux_registers = [name for name in registers if name.startswith(MUX_PREFIX)]
    sync_registers = [name for name in registers if name.startswith(SYNC_PREFIX)]
    if not mux_registers or not sync_registers:
        raise Fault(f"{len(mux_registers)} mux and {len(sync_registers)} synchronizer registers found")

    enables = {}
    for port, net_name in SECOND_ENABLES.items():
        owners = [name for name in mux_registers if design.output(name).name == net_name]
        if len(owners) != 1:
            raise Fault(f"{len(owners)} registers drive {net_name}")
        enables[port] = design.output(owners[0])

    # Clock path through the test mux to the first cells of the core tree
    if TEST_MUX not in instances or role(TEST_MUX) != "logic":
        raise Fault(f"no logic instance {TEST_MUX}")
    test_pins = instances[TEST_MUX][1]
    for pin in (TEST_MUX_CLOCK_PIN, TEST_MUX_OUTPUT_PIN):
        if test_pins.get(pin) is None or test_pins[pin].constant:
            raise Fault(f"{TEST_MUX} pin {pin} is not connected to a net")
    mux_output = test_pins[TEST_MUX_CLOCK_PIN]
    root = test_pins[TEST_MUX_OUTPUT_PIN]
    tree_cells = sorted({name for name, pin in design.loads.get(root.key(), [])})
    if not tree_cells:
        raise Fault(f"core clock root {root.key()} drives no cell")
    for name in tree_cells:
        if role(name) != "logic":
            raise Fault(f"first cell {name} of the core tree is a {role(name)}")

    # Input of the synchronizer, shared by its registers
    clears = [instances[name][1].get("RESET_B") for name in sync_registers]
    if any(net is None or net.constant for net in clears) or len({net.key() for net in clears}) != 1:
        raise Fault("the synchronizer registers share no single reset input")
    sync_input = clears[0]

    # Core reset behind the test mux: the first logic cell after the
    # synchronizer that has test_mode in its cone
    frontier = [design.output(name) for name in sync_registers]
    visited = set()
    candidates = []
    for _ in range(6):
        following = []
        for net in frontier:
            for name, pin in design.loads.get(net.key(), []):
                if name in visited or role(name) != "logic":
                    continue
                visited.add(name)
                if "test_mode" in design.ports_in_cone(name):
                    candidates.append(name)
                else:
                    following.append(design.output(name))
        if candidates or not following:
            break
        frontier = following
    if len(candidates) != 1:
        raise Fault(f"core reset: {len(candidates)} cells after the synchronizer are selected by test_mode")
    reset_cell = candidates[0]
    core_reset = design.output(reset_cell)

    # Clear pins of the core's registers reached from a net through buffers
    def clears_reached(net):
        count = 0
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current.key() in seen:
                continue
            seen.add(current.key())
            for name, pin in design.loads.get(current.key(), []):
                if role(name) == "register" and pin == "RESET_B" and not name.startswith((MUX_PREFIX, SYNC_PREFIX)):
                    count += 1
                elif role(name) == "logic" and "_buf_" in instances[name][0]:
                    queue.append(design.output(name))
        return count

    # Synthesis can put the inversion of the active-low core reset after
    # the test mux, in one or more inverters that each drive a part of the
    # reset network. The inverter with the most clear pins then ends the
    # cut, so that the bench sees the core reset active low.
    inverted_from = None
    if clears_reached(core_reset) == 0:
        inverters = sorted((clears_reached(design.output(name)), name)
                           for name, pin in design.loads.get(core_reset.key(), [])
                           if role(name) == "logic" and "_inv_" in instances[name][0])
        inverters = [(count, name) for count, name in inverters if count > 0]
        if not inverters:
            raise Fault(f"core reset: {reset_cell} reaches no register clear, directly or through one inverter")
        inverted_from = reset_cell
        reset_cell = max(inverters)[1]
        core_reset = design.output(reset_cell)

    # Fan-in cones back to the ports. A scan data pin of a register driven
    # from outside the cut is fed from the scan data port instead.
    starts = registers + [TEST_MUX, reset_cell] + tree_cells
    origin = {name: name for name in starts}
    queue = list(starts)
    included = set()
    reached = set()
    cut_nets = {}
    while queue:
        name = queue.pop()
        if name in included:
            continue
        included.add(name)
        for pin, net in design.pins(name, "input"):
            source, source_pin = design.driver(net, f"{name}.{pin}")
            if source is None:
                if source_pin not in INPUT_PORTS:
                    raise Fault(f"{name}.{pin} is reached from the port {source_pin} ({origin[name]})")
                reached.add(source_pin)
            elif pin == SCAN_DATA_PIN and role(name) == "register" and source not in registers:
                cut_nets[net.key()] = net
            elif source in registers or role(source) == "logic":
                origin.setdefault(source, origin[name])
                queue.append(source)
            else:
                raise Fault(f"{role(source)} {source} ({instances[source][0]}) in the fan-in of "
                            f"{name}.{pin} ({origin[name]})")

    missing = REQUIRED_PORTS - reached
    if missing:
        raise Fault(f"ports never reached: {', '.join(sorted(missing))}")
    for key in cut_nets:
        others = [name for name, pin in design.loads.get(key, []) if name in included and pin != SCAN_DATA_PIN]
        if others:
            raise Fault(f"cut scan data net {key} also feeds {' '.join(others)}")
    for net in [mux_output, sync_input] + list(enables.values()):
        if design.driver(net, "an output")[0] not in included:
            raise Fault(f"net {net.key()} is not driven from inside the cut")

    return {
        "included": included,
        "registers": registers,
        "tree_cells": tree_cells,
        "reset_cell": reset_cell,
        "inverted_from": inverted_from,
        "ports": reached,
        "cut_nets": cut_nets,
        "outputs": {
            "core_clk": root,
            "core_rst_n": core_reset,
            "core_arst_n": sync_input,
            "fast_en": enables["fast_en"],
            "lp_en": enables["lp_en"],
        },
    }


# ============================================================================
# Output
# ============================================================================

def write_module(path, design, result, source):
    instances = design.instances
    included = sorted(result["included"])
    inputs = INPUT_PORTS + [SCAN_DATA_PORT]
    outputs = list(result["outputs"])
    nets = {}
    for name in included:
        for net in instances[name][1].values():
            if net is not None and not net.constant and net.key() not in INPUT_PORTS:
                nets[net.key()] = net
    clashes = sorted(set(nets) & set(inputs + outputs))
    if clashes:
        raise Fault(f"nets of the cut named like its ports: {' '.join(clashes)}")

    lines = [
        "// " + "=" * 76,
        f"// {Path(path).name} : oscillator mux cells of {Path(source).name}",
        "// " + "=" * 76,
        "",
        "// Generated by tests/clkmux_cells.py, instance and net names as routed",
        "",
        f"module {MODULE_NAME} (",
        ",\n".join(f"  {port}" for port in inputs + outputs),
        ");",
        "",
    ]
    lines += [f"  input  {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines.append("")
    lines += [f"  wire {net.verilog()};" for key, net in sorted(nets.items())]
    lines.append("")
    for name in included:
        cell, pins = instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append(f".{pin}({'' if net is None else net.verilog()})")
        lines.append(f"  {cell} \\{name}  (" + ",\n    ".join(connections) + ");")
    lines.append("")
    for key, net in sorted(result["cut_nets"].items()):
        lines.append(f"  assign {net.verilog()} = {SCAN_DATA_PORT};")
    for port, net in result["outputs"].items():
        lines.append(f"  assign {port} = {net.verilog()};")
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_listing(path, design, result):
    lines = []
    for name in sorted(result["included"]):
        cell, pins = design.instances[name]
        has_inputs = "inputs" if design.pins(name, "input") else "none"
        cut = [pin for pin, net in design.pins(name, "input") if net.key() in result["cut_nets"]]
        lines.append("\t".join(["cell", name, cell, has_inputs, ",".join(cut) or "-"]))
        for pin, net in design.pins(name, "input"):
            if net.key() in result["cut_nets"]:
                continue
            source, source_pin = design.drivers[net.key()]
            lines.append("\t".join(["wire", source or "-", source_pin, name, pin]))
    Path(path).write_text("\n".join(lines) + "\n")


def summary(design, result):
    instances = design.instances
    models = design.models
    kinds = Counter()
    for name in result["included"]:
        cell = instances[name][0]
        if name in result["registers"]:
            kinds["registers of the mux and the synchronizer"] += 1
        elif name in result["tree_cells"]:
            kinds["first cells of the core tree"] += 1
        elif name.startswith((MUX_PREFIX, SYNC_PREFIX)) or name == TEST_MUX:
            kinds["named cells of the mux and the test mux"] += 1
        elif not any(direction == "input" for direction in models[cell][0].values()):
            kinds["tie cells"] += 1
        else:
            kinds["other logic and buffers"] += 1
    lines = [f"{len(result['included']):5d} cells"]
    lines += [f"{count:5d} {kind}" for kind, count in sorted(kinds.items())]
    lines.append(f"{len(result['cut_nets']):5d} scan data nets fed from {SCAN_DATA_PORT}")
    lines.append(f"      ports reached: {' '.join(sorted(result['ports']))}")
    lines.append(f"      registers: {' '.join(result['registers'])}")
    lines.append(f"      core reset cell: {result['reset_cell']}")
    if result["inverted_from"]:
        lines.append(f"      after the test mux {result['inverted_from']}, whose output is active high")
    for port, net in result["outputs"].items():
        lines.append(f"      {port:<12s} {net.key()}")
    return "\n".join(lines)


# ============================================================================
# SDF of the cut
# ============================================================================

SDF_TOKEN = re.compile(r'"[^"]*"|[()]|(?:\\.|[^\s()"])+')


def parse_sdf(text, source):
    stack = [[]]
    for match in SDF_TOKEN.finditer(text):
        item = match.group(0)
        if item == "(":
            stack.append([])
        elif item == ")":
            if len(stack) < 2:
                raise Fault(f"{source}: unbalanced parenthesis at offset {match.start()}")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(item)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["DELAYFILE"]:
        raise Fault(f"{source}: not one DELAYFILE")
    return stack[0][0]


def sdf_text(group, indent=0):
    if not isinstance(group, list):
        return group
    if all(not isinstance(item, list) for item in group) or group[0] in ("IOPATH", "INTERCONNECT", "COND",
                                                                      "SETUP", "HOLD", "RECOVERY", "REMOVAL",
                                                                      "WIDTH", "PERIOD", "SETUPHOLD"):
        return "(" + " ".join(sdf_text(item) for item in group) + ")"
    pad = " " * (indent + 1)
    inner = [pad + sdf_text(item, indent + 1) for item in group[1:]]
    return "(" + group[0] + "\n" + "\n".join(inner) + "\n" + " " * indent + ")"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path, divider):
    match = re.match(r"^((?:\\.|[^\\])*)" + re.escape(divider) + r"((?:\\.|[^\\" + re.escape(divider) + r"])+)$", path)
    if not match:
        return None, unescape(path)
    return unescape(match.group(1)), unescape(match.group(2))


def filter_sdf(options):
    cells = {}
    expected = set()
    for line in Path(options.cells).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 5:
            cells[fields[1]] = (fields[2], fields[3] == "inputs", fields[4].split(","))
        elif fields[0] == "wire" and len(fields) == 5:
            expected.add((None if fields[1] == "-" else fields[1], fields[2], fields[3], fields[4]))
        else:
            raise Fault(f"{options.cells}: unparsed line: {line}")
    tree = parse_sdf(Path(options.sdf).read_text(), options.sdf)
    divider = "/"
    for item in tree:
        if isinstance(item, list) and item[0] == "DIVIDER":
            divider = item[1]

    kept = [tree[0]]
    annotated = set()
    found = set()
    wires = Counter()
    for item in tree[1:]:
        if not isinstance(item, list):
            raise Fault(f"{options.sdf}: stray text {item}")
        if item[0] == "DESIGN":
            kept.append(["DESIGN", f'"{MODULE_NAME}"'])
            continue
        if item[0] != "CELL":
            kept.append(item)
            continue
        instance = [part for part in item if isinstance(part, list) and part[0] == "INSTANCE"]
        if len(instance) != 1:
            raise Fault(f"{options.sdf}: CELL without one INSTANCE")
        if len(instance[0]) > 1 and instance[0][1] != "*":
            name = unescape(instance[0][1])
            if name in cells:
                annotated.add(name)
                kept.append(item)
            continue
        top = ["CELL", ["CELLTYPE", f'"{MODULE_NAME}"'], ["INSTANCE"]]
        for part in item[3:]:
            if part[0] != "DELAY":
                raise Fault(f"{options.sdf}: top CELL holds {part[0]}")
            for absolute in part[1:]:
                entries = []
                for entry in absolute[1:]:
                    if entry[0] != "INTERCONNECT":
                        raise Fault(f"{options.sdf}: top CELL holds {entry[0]}")
                    source, source_pin = split_pin(entry[1], divider)
                    load, load_pin = split_pin(entry[2], divider)
                    if load not in cells:
                        continue
                    from_inside = source in cells if source is not None else source_pin in INPUT_PORTS
                    if from_inside:
                        entries.append(entry)
                        found.add((source, source_pin, load, load_pin))
                        wires["kept"] += 1
                    elif load_pin in cells[load][2]:
                        wires["cut scan data"] += 1
                    else:
                        raise Fault(f"{options.sdf}: wire into {load}.{load_pin} from outside the cut ({entry[1]})")
                if entries:
                    top.append(["DELAY", ["ABSOLUTE"] + entries])
        kept.insert(len(kept), top)

    unannotated = sorted(name for name, (cell, has_inputs, scan) in cells.items()
                         if has_inputs and name not in annotated)
    if unannotated:
        raise Fault(f"{len(unannotated)} cells of the cut have no delays in {options.sdf}: {' '.join(unannotated[:8])}")
    missing = sorted(expected - found, key=str)
    if missing:
        raise Fault(f"{len(missing)} wires of the cut have no delay in {options.sdf}, first {missing[0]}")
    unknown = sorted(found - expected, key=str)
    if unknown:
        raise Fault(f"{len(unknown)} wires in {options.sdf} are not in the cut's netlist, first {unknown[0]}")
    Path(options.out).write_text(sdf_text(kept) + "\n")
    print(f"clkmux_cells: {len(annotated)} cells with delays, {wires['kept']} wires kept, "
          f"{wires['cut scan data']} cut scan data wires left out")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("extract")
    extract.add_argument("netlist")
    extract.add_argument("--top", default="seq_top")
    extract.add_argument("--models", required=True)
    extract.add_argument("--primitives", required=True)
    extract.add_argument("--out", required=True)
    extract.add_argument("--cells", required=True, help="list of the cut's instances")
    sdf = commands.add_parser("sdf")
    sdf.add_argument("sdf")
    sdf.add_argument("--cells", required=True)
    sdf.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        if options.command == "sdf":
            filter_sdf(options)
            return 0
        for path in (options.netlist, options.models, options.primitives):
            if not Path(path).is_file():
                raise Fault(f"missing file {path}")
        models = read_models(options.models, options.primitives)
        design = Design(read_netlist(options.netlist, options.top), models)
        result = cut(design)
        write_module(options.out, design, result, options.netlist)
        write_listing(options.cells, design, result)
        print(f"clkmux_cells: {options.netlist}")
        print(summary(design, result))
    except Fault as fault:
        print(f"clkmux_cells: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
