#!/usr/bin/env python3
# ============================================================================
# break_input.py : bad inputs for the self-test of the checks
# ============================================================================

import re
import sys
from pathlib import Path


def drop_reset(source, signal, target):
    """Copy of an RTL file without the reset assignment of one register."""
    lines = Path(source).read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(signal)}\s*<=")
    in_reset = False
    for index, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*\w*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            del lines[index]
            Path(target).write_text("".join(lines))
            print(f"break_input: {target}: reset of {signal} removed (line {index + 1} of {source})")
            return 0
    print(f"break_input: no reset assignment of {signal} in {source}")
    return 1


def drop_flop(source, chain, target):
    """Copy of a chain order file with the middle flop of one chain left out."""
    lines = Path(source).read_text().splitlines(keepends=True)
    members = []
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"#\s*chain\s+(\d+)\b", line)
        if match:
            current = int(match.group(1))
        elif current == chain and line.strip():
            members.append(index)
    if not members:
        print(f"break_input: chain {chain} has no flops in {source}")
        return 1
    dropped = members[len(members) // 2]
    name = lines[dropped].strip()
    del lines[dropped]
    Path(target).write_text("".join(lines))
    print(f"break_input: {target}: {name} left out of chain {chain} ({len(members) - 1} flops)")
    return 0


def move_cell(source, pattern, x_um, y_um, target):
    """Copy of a placed DEF with the first component matching a pattern moved."""
    text = Path(source).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        print(f"break_input: no UNITS in {source}")
        return 1
    dbu = int(units.group(1))
    component = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))", re.M)
    for match in component.finditer(text):
        if re.fullmatch(pattern, match.group(2)):
            x, y = round(float(x_um) * dbu), round(float(y_um) * dbu)
            moved = text[:match.start(3)] + f"{x} {y}" + text[match.end(4):]
            Path(target).write_text(moved)
            print(f"break_input: {target}: {match.group(2)} moved to ({x_um}, {y_um}) um")
            return 0
    print(f"break_input: no placed component matches {pattern} in {source}")
    return 1


def slow_arc(source, pattern, from_pin, to_pin, added_ns, target):
    """Copy of an SDF with one cell's delay arc made later by a fixed time."""
    text = Path(source).read_text()
    instance = re.compile(r"\(INSTANCE\s+([^)\s]+)\s*\)")
    arc = re.compile(rf"\(IOPATH\s+{re.escape(from_pin)}\s+{re.escape(to_pin)}((?:\s*\([^()]*\))+)\s*\)")
    cells = [match for match in instance.finditer(text) if re.fullmatch(pattern, match.group(1).replace("\\", ""))]
    if len(cells) != 1:
        print(f"break_input: {len(cells)} cells match {pattern} in {source}, one expected")
        return 1
    name = cells[0].group(1).replace("\\", "")
    start = cells[0].end()
    end = text.find("(CELL", start)
    found = arc.search(text, start, end if end >= 0 else len(text))
    if not found:
        print(f"break_input: no IOPATH {from_pin} {to_pin} on {name} in {source}")
        return 1
    added = float(added_ns)

    # Every number of each (min:typ:max) triple, an empty triple stays empty
    def later(triple):
        numbers = triple.group(1).split(":")
        if not triple.group(1).strip():
            return "()"
        return "(" + ":".join(f"{float(number) + added:.4f}" if number.strip() else "" for number in numbers) + ")"

    values = re.sub(r"\(([^()]*)\)", later, found.group(1))
    Path(target).write_text(text[:found.start(1)] + values + text[found.end(1):])
    print(f"break_input: {target}: {name} {from_pin} to {to_pin} {added_ns} ns later")
    return 0


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "move":
        return move_cell(*sys.argv[2:])
    if len(sys.argv) == 8 and sys.argv[1] == "delay":
        return slow_arc(*sys.argv[2:])
    if len(sys.argv) != 5 or sys.argv[1] not in ("reset", "chain"):
        sys.exit("usage: break_input.py reset RTL SIGNAL OUT | chain CHAIN_FILE CHAIN OUT"
                 " | move DEF CELL_PATTERN X_UM Y_UM OUT | delay SDF CELL_PATTERN FROM TO NS OUT")
    kind, source, what, target = sys.argv[1:]
    if kind == "reset":
        return drop_reset(source, what, target)
    return drop_flop(source, int(what), target)


if __name__ == "__main__":
    sys.exit(main())
