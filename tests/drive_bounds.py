#!/usr/bin/env python3
# ============================================================================
# drive_bounds.py : testbench drive reset figures against the grade's bounds
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# The testbench prints these lines once the drive outputs of every plane are 0
CORE_RESET = re.compile(r"^core reset: \d+ planes driving, drive outputs 0 after (\S+) ns at (osc_fast|osc_lp), bound \S+ ns$")
SWITCH_RESET = re.compile(r"^switch: drive outputs 0 after (\S+) ns$")
SWITCH_FALL = re.compile(r"^switch: rst_n falls \S+ ns into a switch")
NOT_CLEARED = re.compile(r"drive 0x\S+ \S+ ns after rst_n fell")


def read_run(path, failures):
    """Drive figures of one run's log as (kind, ns) pairs."""
    if not path.is_file():
        failures.append(f"{path}: no log")
        return []
    figures = []
    falls = 0
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        if "drive outputs 0 after" in line:
            core = CORE_RESET.match(line)
            switch = SWITCH_RESET.match(line)
            value = core.group(1) if core else switch.group(1) if switch else None
            try:
                ns = float(value)
            except (TypeError, ValueError):
                failures.append(f"{path}:{number}: unparsed figure line: {line}")
                continue
            figures.append((core.group(2) if core else "switch", ns))
        elif SWITCH_FALL.match(line):
            falls += 1
        elif NOT_CLEARED.search(line):
            failures.append(f"{path}:{number}: drive not 0 within the testbench's own bound: {line}")
    switches = sum(1 for kind, _ in figures if kind == "switch")
    if falls != switches:
        failures.append(f"{path}: {falls} resets in a switch, {switches} drive figures for them")
    if not figures:
        failures.append(f"{path}: no drive figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Judge the drive figures of testbench logs.")
    parser.add_argument("--logs", required=True, help="folder of the testbench logs (RUN.log)")
    parser.add_argument("--runs", nargs="+", required=True, help="runs whose logs are read")
    parser.add_argument("--bound", action="append", required=True, metavar="KIND:NS",
                        help="bound of osc_fast, osc_lp or switch, in ns")
    args = parser.parse_args()

    bounds = {}
    for item in args.bound:
        kind, _, value = item.partition(":")
        if kind not in ("osc_fast", "osc_lp", "switch") or not value:
            sys.exit(f"drive_bounds: bad bound {item}")
        bounds[kind] = float(value)

    failures = []
    rows = []
    seen = set()
    for run in args.runs:
        figures = read_run(Path(args.logs) / f"{run}.log", failures)
        for kind in sorted({kind for kind, _ in figures}):
            values = [ns for each, ns in figures if each == kind]
            seen.add(kind)
            if kind not in bounds:
                failures.append(f"{run}: {kind} figures and no bound for them")
                continue
            worst = max(values)
            verdict = "PASS" if worst <= bounds[kind] else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{run}: drive 0 after {worst:.1f} ns at {kind}, bound {bounds[kind]:g} ns")
            rows.append((run, kind, len(values), worst, bounds[kind], verdict))
    for kind in sorted(set(bounds) - seen):
        failures.append(f"no {kind} figure in the runs {' '.join(args.runs)}")

    print(f"{'Run':<10} {'Kind':<9} {'Figures':>7} {'Worst':>9} {'Bound':>8}  Verdict")
    for run, kind, count, worst, bound, verdict in rows:
        print(f"{run:<10} {kind:<9} {count:>7} {worst:>6.1f} ns {bound:>5g} ns  {verdict}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("DRIVE BOUNDS FAIL" if failures else "DRIVE BOUNDS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
