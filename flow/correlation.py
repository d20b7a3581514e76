#!/usr/bin/env python3
# ==========================================================================
# correlation.py : flow against sign-off slack, by mode and corner
# ==========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^(\S+)\s+(slow|fast)\s+setup\s+(-?[\d.]+)\s+hold\s+(-?[\d.]+)\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True,
                    help="NAME=LAYOUT_FOLDER,SIGNOFF_FOLDER")
parser.add_argument("--tolerance", type=float, default=0.12)
parser.add_argument("--out", required=True)
args = parser.parse_args()

rows = []
faults = []
for entry in args.level:
    name, folders = entry.split("=", 1)
    layout, signoff = (Path(folder) for folder in folders.split(","))
    report = signoff / "report.json"
    if not report.is_file():
        sys.exit(f"correlation: {report} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    for corner in CORNERS:
        path = layout / f"correlation_{corner}.txt"
        if not path.is_file():
            sys.exit(f"correlation: {path} is missing")
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        if not lines:
            sys.exit(f"correlation: {path} is empty")
        for line in lines:
            match = LINE.match(line)
            if not match:
                sys.exit(f"correlation: {path}: cannot read '{line}'")
            mode, _, setup, hold = match.groups()
            for side, flow in (("setup", float(setup)), ("hold", float(hold))):
                key = f"{side}_slack_{mode}_{CORNERS[corner]}_ns"
                if key not in figures:
                    sys.exit(f"correlation: {report} has no figure {key}")
                signed = float(figures[key])
                gap = flow - signed
                rows.append((name, mode, corner, side, flow, signed, gap))
                if abs(gap) > args.tolerance:
                    faults.append(f"{name} {mode} {corner} {side}: flow {flow:.3f}, sign-off {signed:.3f} ns")

header = ("Level", "Mode", "Corner", "Check", "Flow (ns)", "Sign-off (ns)", "Flow less sign-off (ns)")
table = [header] + [(n, m, c, s, f"{f:+.3f}", f"{g:+.3f}", f"{d:+.3f}") for n, m, c, s, f, g, d in rows]
widths = [max(len(row[i]) for row in table) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in table[1:]]
lines.append(rule)
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if faults:
    print(f"correlation: {len(faults)} gaps over {args.tolerance:.3f} ns:\n  " + "\n  ".join(faults))
    sys.exit(1)
print(f"correlation: every gap within {args.tolerance:.3f} ns")
