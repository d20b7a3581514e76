#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py : flat timing figures against the clock and slack targets
# ==========================================================================

import argparse
import math
import sys
from pathlib import Path

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
# name: (limit, kind, clock figure)
TARGETS = {
    "core_insertion_ns": (5.1, "max", True),
    "core_skew_ns":      (0.7, "max", True),
    "dclk_insertion_ns": (2.7, "max", True),
    "dclk_skew_ns":      (0.6, "max", True),
    "gating_slack_ns":   (0.0, "min", True),
    "setup_wns_ns":      (0.0, "min", False),
    "setup_tns_ns":      (0.0, "min", False),
    "hold_wns_ns":       (0.0, "min", False),
    "hold_tns_ns":       (0.0, "min", False),
}

GATES = ("u_clkmux.u_gate_fast.u_and", "u_clkmux.u_gate_lp.u_and")
TEXT_KEYS = ("mode", "corner", "top_netlist", "plane_netlist", "top_spef", "plane_spef")
SLACK_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not finite")
    return value


def read_figures(path, partitions):
    """Parses one mode and corner; every line must be known."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    figures = {"clock": {}, "gating": {}}
    ended = False
    for index, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{index}"
        fields = line.split()
        if not fields:
            continue
        if ended:
            raise Unreadable(f"{where}: text after the end line")
        key = fields[0]
        if key == "end" and len(fields) == 1:
            ended = True
        elif key in TEXT_KEYS and len(fields) == 2:
            figures[key] = fields[1]
        elif key in SLACK_KEYS and len(fields) == 2:
            figures[key] = number(fields[1], where)
        elif key == "unannotated_nets" and len(fields) == 2:
            figures[key] = int(number(fields[1], where))
        elif key == "clock" and len(fields) == 7:
            sinks = int(number(fields[2], where))
            if sinks <= 0:
                raise Unreadable(f"{where}: clock group {fields[1]} has no sinks")
            late, early, root_late, root_early = (number(field, where) for field in fields[3:])
            figures["clock"][fields[1]] = {
                "sinks": sinks,
                "insertion": late,
                # with the common path to the root credited once
                "skew": late - early - (root_late - root_early),
            }
        elif key == "gating" and len(fields) == 4 and fields[2] in ("setup", "hold"):
            slack = None if fields[3] == "none" else number(fields[3], where)
            figures["gating"][(fields[1], fields[2])] = slack
        else:
            raise Unreadable(f"{where}: unparsed line '{line}'")
    if not ended:
        raise Unreadable(f"{path}: cut short, no end line")
    missing = [key for key in TEXT_KEYS + SLACK_KEYS + ("unannotated_nets",) if key not in figures]
    groups = ["core", "dclk", "core:top"] + [f"core:{name}" for name in partitions]
    missing += [f"clock {group}" for group in groups if group not in figures["clock"]]
    missing += [f"gating {gate} {kind}" for gate in GATES for kind in ("setup", "hold")
                if (gate, kind) not in figures["gating"]]
    if missing:
        raise Unreadable(f"{path}: missing {', '.join(missing)}")
    return figures


def tightened(overrides):
    """Targets with the overrides, which may only tighten them."""
    targets = dict(TARGETS)
    for item in overrides:
        name, _, value = item.partition("=")
        if name not in targets:
            raise SystemExit(f"flat_timing.py: unknown target {name}")
        limit, kind, clock = targets[name]
        value = float(value)
        if (kind == "max" and value > limit) or (kind == "min" and value < limit):
            raise SystemExit(f"flat_timing.py: {name}={value} would loosen the target {limit}")
        targets[name] = (value, kind, clock)
    return targets


def main():
    parser = argparse.ArgumentParser(description="Judges the figures of flat_timing.tcl.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--clocks-only", action="store_true",
                        help="judge the clock figures alone")
    parser.add_argument("--target", action="append", default=[],
                        help="NAME=VALUE, a tighter target")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    targets = tightened(arguments.target)

    faults = []
    rows = []
    details = []
    sources = set()
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = arguments.folder / f"{mode}_{corner}.txt"
            try:
                figures = read_figures(path, arguments.partitions)
            except Unreadable as problem:
                faults.append(str(problem))
                rows.append((mode, corner) + ("--",) * 10)
                continue
            if figures["mode"] != mode or figures["corner"] != corner:
                faults.append(f"{path}: holds {figures['mode']} {figures['corner']}")
            sources.add((figures["top_netlist"], figures["top_spef"],
                         figures["plane_netlist"], figures["plane_spef"]))
            clock = figures["clock"]
            gating = [slack for slack in figures["gating"].values() if slack is not None]
            values = {
                "core_insertion_ns": clock["core"]["insertion"],
                "core_skew_ns": clock["core"]["skew"],
                "dclk_insertion_ns": clock["dclk"]["insertion"],
                "dclk_skew_ns": clock["dclk"]["skew"],
                "gating_slack_ns": min(gating) if gating else None,
                "setup_wns_ns": figures["setup_wns"],
                "setup_tns_ns": figures["setup_tns"],
                "hold_wns_ns": figures["hold_wns"],
                "hold_tns_ns": figures["hold_tns"],
            }
            for (gate, kind), slack in sorted(figures["gating"].items()):
                if slack is None:
                    faults.append(f"{mode} {corner}: no clock gating {kind} check at {gate}")
            if figures["unannotated_nets"] > 0:
                faults.append(f"{mode} {corner}: {figures['unannotated_nets']} loaded nets "
                              "carry a signal but have no parasitics")
            for name, (limit, kind, is_clock) in targets.items():
                if arguments.clocks_only and not is_clock:
                    continue
                value = values[name]
                if value is None:
                    continue
                if (kind == "max" and value > limit) or (kind == "min" and value < limit):
                    relation = ">" if kind == "max" else "<"
                    faults.append(f"{mode} {corner}: {name} {value:.3f} {relation} {limit:.3f}")
            rows.append((mode, corner,
                         f"{clock['core']['insertion']:.3f}", f"{clock['core']['skew']:.3f}",
                         f"{clock['dclk']['insertion']:.3f}", f"{clock['dclk']['skew']:.3f}",
                         f"{values['gating_slack_ns']:.3f}" if gating else "none",
                         f"{figures['setup_wns']:.3f}", f"{figures['setup_tns']:.3f}",
                         f"{figures['hold_wns']:.3f}", f"{figures['hold_tns']:.3f}",
                         str(clock["core"]["sinks"])))
            for group in ["core:top"] + [f"core:{name}" for name in arguments.partitions]:
                entry = clock[group]
                details.append((mode, corner, group.split(":", 1)[1], str(entry["sinks"]),
                                f"{entry['insertion']:.3f}", f"{entry['skew']:.3f}"))

    header = ("Mode", "Corner", "Core ins", "Core skew", "dclk ins", "dclk skew",
              "Gating", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Core sinks")
    lines = ["Flat timing of seq_top with every partition copy (ns)", ""]
    for top_netlist, top_spef, plane_netlist, plane_spef in sorted(sources):
        lines.append(f"top        {top_netlist}, {top_spef}")
        lines.append(f"partition  {plane_netlist}, {plane_spef}")
    lines.append("")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(field).rjust(width) for field, width in zip(row, widths)).rstrip())
    lines += ["", "Core sinks by owner (ns)", ""]
    detail_header = ("Mode", "Corner", "Owner", "Sinks", "Insertion", "Skew")
    widths = [max(len(row[column]) for row in details + [detail_header]) for column in range(6)]
    for row in [detail_header] + details:
        lines.append("  ".join(field.rjust(width) for field, width in zip(row, widths)).rstrip())
    lines += ["", "Targets" + (" (clock figures judged alone)" if arguments.clocks_only else "")]
    for name, (limit, kind, is_clock) in targets.items():
        if is_clock or not arguments.clocks_only:
            lines.append(f"  {name:<20} {'<=' if kind == 'max' else '>='} {limit:.3f}")
    lines += ["", f"Faults: {len(faults)}"] + [f"  {fault}" for fault in faults]
    lines.append("FLAT TIMING " + ("FAIL" if faults else "PASS"))

    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
