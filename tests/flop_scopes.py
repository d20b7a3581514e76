#!/usr/bin/env python3
# ============================================================================
# flop_scopes.py : flip-flop instances of one unit in a flat netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module", help="module that holds the flat unit")
    parser.add_argument("prefix", help="instance name prefix of the unit, e.g. u_clkmux.")
    parser.add_argument("--scope", required=True, help="hierarchical path of the module's instance")
    parser.add_argument("--expect", type=int, required=True, help="number of flops the unit must have")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    path = Path(options.netlist)
    if not path.is_file():
        print(f"flop_scopes: missing netlist {path}")
        return 1
    text = path.read_text()
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    body = None
    for index, (start, name) in enumerate(starts):
        if name == options.module:
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
    if body is None:
        print(f"flop_scopes: no module {options.module} in {path}")
        return 1

    # A flop is a cell with a clock pin and a Q output
    flops = []
    for statement in body.split(";"):
        if ".CLK(" not in statement or ".Q(" not in statement:
            continue
        match = INSTANCE.match(statement)
        if not match:
            print(f"flop_scopes: unparsed instance: {statement.strip()[:80]}")
            return 1
        name = match.group(2).lstrip("\\").strip()
        if name.startswith(options.prefix):
            flops.append(name)

    if len(flops) != options.expect:
        print(f"flop_scopes: {len(flops)} flops under {options.prefix} in {path}, expected {options.expect}")
        return 1
    Path(options.out).write_text("".join(f"{options.scope}.{name}\n" for name in sorted(flops)))
    print(f"flop_scopes: {len(flops)} flops under {options.prefix} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
