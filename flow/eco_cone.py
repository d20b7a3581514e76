#!/usr/bin/env python3
# ==========================================================================
# eco_cone.py : functional ECO patch from two netlists
# ==========================================================================

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

# --------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# --------------------------------------------------------------------------


def group_body(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index - 1]


def read_pins(body, pins, inherited=None):
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
        inner = group_body(body, match.end())
        own = re.sub(r'\{[^{}]*\}', '', inner)
        while re.search(r'\{[^{}]*\}', own):
            own = re.sub(r'\{[^{}]*\}', '', own)
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', own)
        direction = direction.group(1) if direction else inherited
        pins[match.group(2)] = direction
        if match.group(1) == 'bus':
            read_pins(inner, pins, direction)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end())
            pins = {}
            read_pins(body, pins)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(', body))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


# --------------------------------------------------------------------------
# Flat gate-level netlist
# --------------------------------------------------------------------------

IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+\[', '[', name).strip()


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.insts = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(Path(path).read_text())
        self.index()

    def parse(self, text):
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ('input', 'output', 'wire', 'inout'):
                self.declare(keyword, words[1] if len(words) > 1 else '')
            elif keyword == 'assign':
                left, right = words[1].split('=', 1)
                self.insts[f'assign:{clean(left)}'] = {
                    'cell': 'assign', 'pins': {'A': self.bits(right)[0], 'X': clean(left)}}
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for char in body:
            if escaped:
                if char.isspace():
                    escaped = False
                statement.append(char)
                continue
            if char == '\\':
                escaped = True
                statement.append(char)
            elif char == ';':
                yield ''.join(statement).strip()
                statement = []
            else:
                statement.append(char)

    def declare(self, keyword, rest):
        width = 1
        low = 0
        range_match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
        if range_match:
            high, low = int(range_match.group(1)), int(range_match.group(2))
            width = abs(high - low) + 1
            low = min(high, low)
            rest = range_match.group(3)
        for name in re.findall(IDENT, rest):
            name = clean(name)
            names = [name] if width == 1 and not range_match else [f'{name}[{low + bit}]' for bit in range(width)]
            self.widths[name] = names
            if keyword == 'input':
                self.inputs.update(names)
            elif keyword == 'output':
                self.outputs.update(names)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith('{'):
            result = []
            for part in self.split_concat(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2)]
        name = clean(expression)
        if name in self.widths and len(self.widths[name]) > 1:
            return list(reversed(self.widths[name]))
        return [name]

    @staticmethod
    def split_concat(text):
        parts = []
        current = []
        escaped = False
        for char in text:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == '\\':
                escaped = True
                current.append(char)
            elif char == ',':
                parts.append(''.join(current))
                current = []
            else:
                current.append(char)
        parts.append(''.join(current))
        return [part for part in parts if part.strip()]

    def instance(self, statement):
        match = re.match(rf'\s*({IDENT})\s+({IDENT})\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'{self.path}: statement not understood: {statement[:120]}')
        cell, name, connections = clean(match.group(1)), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)', connections):
            if not pin.group(2).strip():
                continue
            bits = self.bits(pin.group(2))
            if len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin.group(1)}[{index}]'] = bit
        self.insts[name] = {'cell': cell, 'pins': pins}

    def direction(self, cell, pin):
        if cell == 'assign':
            return 'output' if pin == 'X' else 'input'
        if cell not in self.liberty:
            raise SystemExit(f'{self.path}: cell {cell} has no Liberty view')
        pins = self.liberty[cell]['pins']
        if pin in pins:
            return pins[pin]
        bus = re.sub(r'\[\d+\]$', '', pin)
        if bus in pins:
            return pins[bus]
        raise SystemExit(f'{self.path}: pin {cell}/{pin} has no direction')

    def index(self):
        for name, inst in self.insts.items():
            for pin, net in inst['pins'].items():
                if self.direction(inst['cell'], pin) == 'output':
                    if net in self.driver:
                        raise SystemExit(f'{self.path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        cell = self.insts[name]['cell']
        return cell != 'assign' and self.liberty[cell]['sequential']


# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------

GENERIC = re.compile(r'^(_\d+_|assign:.*)$')
BUFFER = re.compile(r'^sg13g2_buf_\d+$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')


def double_inverted(netlist, net):
    """Input of the inverter that drives net, where that is a generic inverter"""
    if net not in netlist.driver:
        return None
    name, _ = netlist.driver[net]
    inst = netlist.insts[name]
    if boundary(netlist, name) or not INVERTER.match(inst['cell']):
        return None
    return inst['pins']['A']


def boundary(netlist, name):
    """Registers, macros and instances that keep their name bound a cone"""
    inst = netlist.insts[name]
    if inst['cell'] == 'assign':
        return False
    if netlist.sequential(name) or not GENERIC.match(name):
        return True
    return False


def cone_key(netlist, net, memo):
    if net in memo:
        return memo[net]
    if net.startswith("1'b"):
        key = ('CONST', net)
    elif net in netlist.driver:
        name, pin = netlist.driver[net]
        inst = netlist.insts[name]
        if boundary(netlist, name):
            key = ('CELL', name, pin)
        elif inst['cell'] == 'assign' or BUFFER.match(inst['cell']):
            key = cone_key(netlist, inst['pins']['A'], memo)
        elif INVERTER.match(inst['cell']) and double_inverted(netlist, inst['pins']['A']):
            key = cone_key(netlist, double_inverted(netlist, inst['pins']['A']), memo)
        else:
            inputs = tuple(sorted((p, cone_key(netlist, n, memo)) for p, n in inst['pins'].items()
                                  if netlist.direction(inst['cell'], p) != 'output'))
            cell = 'buffer' if inst['cell'] == 'assign' else inst['cell']
            key = ('GATE', cell, pin, hashlib.sha1(repr(inputs).encode()).hexdigest())
    elif net in netlist.inputs:
        key = ('PORT', net)
    else:
        key = ('UNDRIVEN', net)
    memo[net] = key
    return key


def cone_cells(netlist, nets):
    """Generic cells in the fan-in of the nets, up to the boundary"""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, _ = netlist.driver[net]
        if boundary(netlist, name):
            continue
        cells.add(name)
        inst = netlist.insts[name]
        for pin, input_net in inst['pins'].items():
            if netlist.direction(inst['cell'], pin) != 'output':
                stack.append(input_net)
    return cells


def endpoints(netlist, scope):
    """Input pins of the scope's boundary cells and every pin that the
    scope's cells reach through generic logic"""
    pins = set()
    for name, inst in netlist.insts.items():
        if name.startswith(scope) and boundary(netlist, name):
            for pin, net in inst['pins'].items():
                if netlist.direction(inst['cell'], pin) != 'output':
                    pins.add((name, pin))
    stack = [net for name, inst in netlist.insts.items() if name.startswith(scope)
             for pin, net in inst['pins'].items() if netlist.direction(inst['cell'], pin) == 'output']
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if boundary(netlist, name):
                pins.add((name, pin))
            else:
                inst = netlist.insts[name]
                stack.extend(n for p, n in inst['pins'].items() if netlist.direction(inst['cell'], p) == 'output')
        if net in netlist.outputs:
            pins.add(('PORT', net))
    return pins


def pin_net(netlist, name, pin):
    if name == 'PORT':
        return pin
    return netlist.insts[name]['pins'].get(pin)


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--old', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the frozen layout')
    parser.add_argument('--scope', required=True, help='instance prefix of the changed module')
    parser.add_argument('--prefix', required=True, help='name prefix of the new cells and nets')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--max-fanout', type=int, default=8)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    layout = Netlist(args.layout, liberty)
    report = []

    # Changed endpoints: a pin of the new netlist whose cone differs from the
    # frozen netlist's, or whose cell is new
    old_memo, new_memo = {}, {}
    changed = []
    for name, pin in sorted(endpoints(new, args.scope) | endpoints(old, args.scope)):
        new_net = pin_net(new, name, pin) if name == 'PORT' or name in new.insts else None
        old_net = pin_net(old, name, pin) if name == 'PORT' or name in old.insts else None
        new_key = cone_key(new, new_net, new_memo) if new_net else None
        old_key = cone_key(old, old_net, old_memo) if old_net else None
        if new_key != old_key:
            changed.append((name, pin))
    if not changed:
        raise SystemExit('eco_cone.py: the two netlists agree on every endpoint of the scope')

    # Synthesis maps logic outside the scope a little differently too. That
    # logic stays as it is in the layout, and the equivalence check against
    # the new netlist covers it, so these are only counted.
    outside = 0
    for name, inst in new.insts.items():
        if name.startswith(args.scope) or not boundary(new, name) or name not in old.insts:
            continue
        for pin, net in inst['pins'].items():
            if new.direction(inst['cell'], pin) == 'output' or (name, pin) in changed:
                continue
            old_net = old.insts[name]['pins'].get(pin)
            if old_net is None or cone_key(new, net, new_memo) != cone_key(old, old_net, old_memo):
                outside += 1
                report.append(f'differs outside the scope: {name}/{pin}')
    outside_lines = report
    report = []

    added_regs = sorted(name for name in new.insts if name.startswith(args.scope) and boundary(new, name)
                        and name not in old.insts)
    removed_regs = sorted(name for name in old.insts if name.startswith(args.scope) and boundary(old, name)
                          and name not in new.insts)
    for name in removed_regs:
        if name not in layout.insts:
            raise SystemExit(f'eco_cone.py: removed register {name} is not in the layout')

    # Cone of the new logic
    changed_nets = {pin_net(new, name, pin) for name, pin in changed if name not in removed_regs}
    new_cells = cone_cells(new, changed_nets)
    for name in added_regs:
        new_cells.add(name)

    # Layout cells to remove: the old cone of the changed pins and of the
    # removed registers, as far as nothing else reads it
    layout_changed = [(name, pin) for name, pin in changed if name in layout.insts or name == 'PORT']
    start_nets = {pin_net(layout, name, pin) for name, pin in layout_changed if name not in added_regs}
    for name in removed_regs:
        inst = layout.insts[name]
        start_nets.update(net for pin, net in inst['pins'].items() if layout.direction(inst['cell'], pin) != 'output')
    candidates = cone_cells(layout, {net for net in start_nets if net})
    removed = set(removed_regs) | candidates
    changed_pins = set(layout_changed)
    while True:
        keep = set()
        for name in removed:
            inst = layout.insts[name]
            for pin, net in inst['pins'].items():
                if layout.direction(inst['cell'], pin) != 'output':
                    continue
                for load in layout.loads.get(net, []):
                    if load[0] not in removed and load not in changed_pins:
                        keep.add(name)
                if net in layout.outputs:
                    keep.add(name)
        if not keep:
            break
        removed -= keep

    # Boundary nets of the new cone in the layout
    def layout_port_net(port):
        """The port's net, or the output of its input buffer, as the frozen
        layout's scope reads it"""
        def real_loads(net):
            return [load for load in layout.loads.get(net, [])
                    if not layout.insts[load[0]]['cell'].startswith('sg13g2_antenna')]
        nets = [port]
        stack = [port]
        while stack:
            net = stack.pop()
            for name, pin in real_loads(net):
                inst = layout.insts[name]
                if BUFFER.match(inst['cell']) and name not in removed:
                    nets.append(inst['pins']['X'])
                    stack.append(inst['pins']['X'])
        for net in nets:
            if any(name.startswith(args.scope) and name not in removed for name, _ in real_loads(net)):
                return net
        loads = real_loads(port)
        if len(loads) == 1 and BUFFER.match(layout.insts[loads[0][0]]['cell']):
            return layout.insts[loads[0][0]]['pins']['X']
        return port

    tie_high = sorted({layout.insts[name]['pins']['RESET_B'] for name in layout.insts
                       if name.startswith(args.scope) and 'RESET_B' in layout.insts[name]['pins']
                       and name not in removed})
    net_map = {}
    new_nets = []
    tcl_connect = []
    tcl_create = []

    def map_net(net):
        if net in net_map:
            return net_map[net]
        if net == "1'b1":
            if len(tie_high) != 1:
                raise SystemExit(f'eco_cone.py: no single tie-high net in the scope: {tie_high}')
            mapped = tie_high[0]
        elif net.startswith("1'b"):
            raise SystemExit(f'eco_cone.py: constant {net} in the new cone')
        elif net in new.driver:
            name, pin = new.driver[net]
            if name in new_cells:
                mapped = f'{args.prefix}_{len(new_nets)}'
                new_nets.append(mapped)
            elif name in layout.insts:
                mapped = layout.insts[name]['pins'].get(pin)
                if mapped is None:
                    raise SystemExit(f'eco_cone.py: {name}/{pin} is not connected in the layout')
            else:
                raise SystemExit(f'eco_cone.py: driver {name} of {net} is neither new nor in the layout')
        elif net in new.inputs:
            mapped = layout_port_net(net)
        else:
            raise SystemExit(f'eco_cone.py: net {net} of the new cone has no driver')
        net_map[net] = mapped
        return mapped

    # Cells that already exist in the layout with the same inputs are used
    # again (the clock inverters of the oscillators, for one)
    layout_gates = {}
    for name, inst in layout.insts.items():
        if boundary(layout, name) or name in removed or inst['cell'] == 'assign':
            continue
        inputs = tuple(sorted((p, n) for p, n in inst['pins'].items() if layout.direction(inst['cell'], p) != 'output'))
        outputs = [n for p, n in inst['pins'].items() if layout.direction(inst['cell'], p) == 'output']
        if len(outputs) == 1:
            layout_gates[(inst['cell'], inputs)] = outputs[0]

    # A cell is used again only while its net stays within the fanout limit
    changed_instances = {name for name, _ in changed}

    def fanout_after(layout_net, new_net):
        kept = [load for load in layout.loads.get(layout_net, []) if load[0] not in removed]
        added = [load for load in new.loads.get(new_net, [])
                 if load[0] in new_cells or load[0] in changed_instances]
        return len(kept) + len(added)

    def place_gate(name):
        inst = new.insts[name]
        inputs = tuple(sorted((p, map_net(n)) for p, n in inst['pins'].items() if new.direction(inst['cell'], p) != 'output'))
        outputs = [(p, n) for p, n in inst['pins'].items() if new.direction(inst['cell'], p) == 'output']
        if not boundary(new, name) and len(outputs) == 1 and (inst['cell'], inputs) in layout_gates \
                and fanout_after(layout_gates[(inst['cell'], inputs)], outputs[0][1]) <= args.max_fanout:
            net_map[outputs[0][1]] = layout_gates[(inst['cell'], inputs)]
            report.append(f'used again: {inst["cell"]} driving {layout_gates[(inst["cell"], inputs)]}')
            return False
        return True

    # Resolve gates in order of their inputs, so that a cell can be used again
    order = []
    pending = sorted(new_cells)
    placed_names = set()
    while pending:
        progress = False
        for name in list(pending):
            inst = new.insts[name]
            ready = True
            for pin, net in inst['pins'].items():
                if new.direction(inst['cell'], pin) == 'output':
                    continue
                if net in new.driver and new.driver[net][0] in new_cells and new.driver[net][0] not in placed_names \
                        and not boundary(new, new.driver[net][0]):
                    ready = False
            if ready:
                pending.remove(name)
                placed_names.add(name)
                order.append(name)
                progress = True
        if not progress:
            order.extend(pending)
            break

    created = []
    for name in order:
        if place_gate(name):
            created.append(name)
    for name in created:
        inst = new.insts[name]
        cell_name = name if boundary(new, name) else f'{args.prefix}_{name.strip("_")}'
        tcl_create.append(f'eco_cell {{{cell_name}}} {inst["cell"]}')
        for pin, net in sorted(inst['pins'].items()):
            tcl_connect.append(f'eco_connect {{{cell_name}}} {pin} {{{map_net(net)}}}')

    for name, pin in layout_changed:
        if name in added_regs or name in removed_regs:
            continue
        net = map_net(pin_net(new, name, pin))
        if name == 'PORT':
            raise SystemExit(f'eco_cone.py: output port {pin} changes, which the ECO does not allow')
        tcl_connect.append(f'eco_reconnect {{{name}}} {pin} {{{net}}}')

    used = set(net_map.values())
    lines = ['# Generated by flow/eco_cone.py; do not edit', '']
    lines += [f'eco_remove {{{name}}}' for name in sorted(removed)]
    lines += [f'eco_net {net}' for net in new_nets if net in used]
    lines += tcl_create + tcl_connect
    Path(args.tcl).write_text('\n'.join(lines) + '\n')

    report[:0] = [
        f'changed endpoints      {len(changed)}',
        f'registers added        {len(added_regs)}   {" ".join(added_regs)}',
        f'registers removed      {len(removed_regs)}   {" ".join(removed_regs)}',
        f'new cone cells         {len(new_cells)}',
        f'cells created          {len(created)}',
        f'layout cells removed   {len(removed)}',
        f'new nets               {len([net for net in new_nets if net in used])}',
        f'other endpoints mapped differently by synthesis, left as they are   {outside}',
        '',
    ] + [f'changed: {name}/{pin}' for name, pin in changed] + [f'removed: {name} {layout.insts[name]["cell"]}' for name in sorted(removed)]
    Path(args.report).write_text('\n'.join(report + [''] + outside_lines) + '\n')
    print('\n'.join(report[:8]))


if __name__ == '__main__':
    main()
