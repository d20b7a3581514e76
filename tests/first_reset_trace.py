#!/usr/bin/env python3
# ============================================================================
# first_reset_trace.py : how each plane's drive cleared in the first reset
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PLANES = 4

# The testbench drops both reset pins at 0.6 ns and checks drive 299.5 ns later
CHECK_NS = 300.1

# Bit 95 is the slice strobe, which the ungated core clock also clears
GROUP_BITS = (1 << 95) - 1

BENCH_VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)
BENCH_DRIVE = re.compile(r"^BENCH FAIL .* plane (\d) drive not 0 in the first reset", re.M)


def probe_start(text, plane, when):
    """(reset net, drive, second synchronizer stage) printed at power-up or once settled."""
    found = re.search(rf"^PROBE +[\d.]+ plane {plane} {when} sync \d(\d) reset (\d) drive (\w+)", text, re.M)
    return (found[2], int(found[3], 16), found[1]) if found else None


def probe_events(text, plane, what, check_ns):
    """(ns, value) of one probe line kind of a plane, up to the check, in time order.

    Lines of one time step keep the order in which they were printed.
    """
    pattern = rf"^PROBE +([\d.]+) plane {plane} {what} (\w+)"
    events = [(float(ns), value) for ns, value in re.findall(pattern, text, re.M) if float(ns) <= check_ns]
    return sorted(events, key=lambda event: event[0])


def classify(text, plane, check_ns):
    """Class of one plane at the check, its drive, and its settled start."""
    power_up = probe_start(text, plane, "power-up")
    settled = probe_start(text, plane, "settled")
    if not power_up or not settled:
        return None
    resets = probe_events(text, plane, "reset", check_ns)
    drives = probe_events(text, plane, "drive", check_ns)
    gated = probe_events(text, plane, "group clock", check_ns)
    level = resets[-1][1] if resets else settled[0]
    drive = int(drives[-1][1], 16) if drives else settled[1]

    # A net or synchronizer stage that starts high and settles low falls at time 0
    falls = [ns for ns, value in resets if value == "0"]
    if "1" in (power_up[0], power_up[2]) and settled[0] == "0":
        falls.insert(0, 0.0)

    if level == "1":
        return "high", "high", drive, settled
    if falls:
        return "fell", f"fell {falls[0]:g}", drive, settled
    if gated:
        return "edge", f"edge {gated[0][0]:g}", drive, settled
    return "kept", "kept", drive, settled


def main():
    parser = argparse.ArgumentParser(description="Class of each plane's drive at the testbench's first-reset check.")
    parser.add_argument("--logs", required=True, type=Path, help="folder of the runs (seedN.log)")
    parser.add_argument("--seeds", required=True, nargs="+", type=int)
    parser.add_argument("--check-ns", type=float, default=CHECK_NS)
    args = parser.parse_args()

    failures = []
    counts = dict.fromkeys(("fell", "edge", "kept", "high"), 0)
    print(f"{'seed':>4}  {'bench':<5} " + " ".join(f"{f'plane {plane}':<20}" for plane in range(PLANES)))

    for seed in args.seeds:
        log = args.logs / f"seed{seed}.log"
        if not log.is_file():
            failures.append(f"seed {seed}: no log {log}")
            continue
        text = log.read_text(errors="replace")
        verdicts = BENCH_VERDICT.findall(text)
        if not verdicts:
            failures.append(f"seed {seed}: no BENCH line in {log}")
            continue
        failing = {int(plane) for plane in BENCH_DRIVE.findall(text)}

        cells = []
        for plane in range(PLANES):
            found = classify(text, plane, args.check_ns)
            if not found:
                failures.append(f"seed {seed} plane {plane}: no power-up or settled probe line")
                cells.append("?")
                continue
            kind, cell, drive, settled = found
            counts[kind] += 1
            cells.append(cell + (", drive on" if drive else ""))

            # Only a reset net held low from the start may leave drive on
            if kind == "high":
                failures.append(f"seed {seed} plane {plane}: reset net high at {args.check_ns} ns")
            if kind == "fell" and drive:
                failures.append(f"seed {seed} plane {plane}: drive not 0 after its reset net fell")
            if plane in failing and kind != "kept":
                failures.append(f"seed {seed} plane {plane}: drive not 0 with its reset net {cell}")
            if kind == "kept" and (drive & GROUP_BITS) != (settled[1] & GROUP_BITS):
                failures.append(f"seed {seed} plane {plane}: drive groups changed without a reset or a group clock")

        print(f"{seed:>4}  {verdicts[-1]:<5} " + " ".join(f"{cell:<20}" for cell in cells))

    print("planes: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("TRACE PASS every drive left on in the first reset has a reset net low from the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
