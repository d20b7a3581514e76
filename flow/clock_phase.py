#!/usr/bin/env python3
# ============================================================================
# clock_phase.py : judgement of the core clock phase figures
# ============================================================================

import argparse
import pathlib
import sys

NUMBER_FIELDS = {
    "clock": (3, [2]),
    "netlist": (3, []),
    "spef": (3, []),
    "duty": (2, [1]),
    "pulse_checks": (3, [1, 2]),
    "pulse_worst": (7, [3, 4, 5]),
    "stage": (8, [2, 3, 4, 5, 6]),
    "phase": (7, [2, 3, 5]),
    "phase_cell": (7, [2, 3, 5]),
    "slew_max": (3, [1]),
}


class Unread(Exception):
    pass


def number(text):
    try:
        return float(text)
    except ValueError:
        raise Unread(f"'{text}' is not a number") from None


def read_figures(path, mode, corner):
    """Figures of one session as a dictionary, or Unread."""
    figures = {"pulse_worst": [], "stage": [], "phase": {}, "phase_cell": {}, "variant": {}}
    ended = False
    for index, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if ended:
                raise Unread("text after end")
            if not fields:
                raise Unread("empty line")
            key = fields[0]
            if key == "end" and len(fields) == 1:
                ended = True
                continue
            if key in ("mode", "corner") and len(fields) == 2:
                figures[key] = fields[1]
                continue
            if key == "variant":
                read_variant(figures, fields)
                continue
            if key not in NUMBER_FIELDS or len(fields) != NUMBER_FIELDS[key][0]:
                raise Unread("unknown line")
            values = list(fields)
            for position in NUMBER_FIELDS[key][1]:
                values[position] = number(fields[position])
            if key in ("pulse_worst", "stage"):
                figures[key].append(values[1:])
            elif key in ("phase", "phase_cell"):
                if fields[1] in figures[key]:
                    raise Unread(f"second {key} line for {fields[1]}")
                figures[key][fields[1]] = values[2:]
            elif key in ("netlist", "spef"):
                figures.setdefault(key, {})[fields[1]] = fields[2]
            else:
                if key in figures:
                    raise Unread(f"second {key} line")
                figures[key] = values[1:]
        except Unread as fault:
            raise Unread(f"{path} line {index}: cannot read '{line}': {fault}") from None
    if not ended:
        raise Unread(f"{path}: no end line")
    for key in ("mode", "corner", "clock", "duty", "pulse_checks", "netlist", "spef", "slew_max"):
        if key not in figures:
            raise Unread(f"{path}: no {key} line")
    if figures["mode"] != mode or figures["corner"] != corner:
        raise Unread(f"{path}: holds {figures['mode']} {figures['corner']}")
    return figures


def read_variant(figures, fields):
    if len(fields) == 7 and fields[2] == "pulse" and fields[5] in ("high", "low"):
        slot = (fields[1], "pulse")
        value = [number(fields[3]), number(fields[4]), f"{fields[6]} ({fields[5]})"]
    elif len(fields) == 6 and fields[2] == "half" and fields[5] == "none":
        slot = (fields[1], "half", fields[3], fields[4])
        value = None
    elif len(fields) == 7 and fields[2] == "half":
        slot = (fields[1], "half", fields[3], fields[4])
        value = [number(fields[5]), fields[6]]
    else:
        raise Unread("unknown variant line")
    if slot in figures["variant"]:
        raise Unread("second line for this variant")
    figures["variant"][slot] = value


def judge(figures, label, duty, partitions, faults):
    """Appends the faults of one session."""
    checks, violations = figures["pulse_checks"]
    if checks < 1:
        faults.append(f"{label}: no pulse width checks")
    if violations > 0:
        faults.append(f"{label}: {violations:.0f} pulse width violations")
    if not figures["pulse_worst"]:
        faults.append(f"{label}: no pulse width figures by cell")
    for cell, side, required, actual, slack, pin in figures["pulse_worst"]:
        if slack < 0:
            faults.append(f"{label}: {cell} {side} pulse {actual:.4f} ns, minimum {required:.4f} ns, "
                          f"slack {slack:.4f} ns at {pin}")

    if figures["duty"][0] != duty:
        faults.append(f"{label}: duty {figures['duty'][0]:.0f}, expected {duty:.0f}")
    variants = ["nominal", f"high_{duty:.0f}", f"high_{100 - duty:.0f}"]
    for variant in variants:
        pulse = figures["variant"].get((variant, "pulse"))
        if pulse is None:
            faults.append(f"{label}: no pulse width figure at {variant}")
        elif pulse[1] < 0:
            faults.append(f"{label}: pulse width slack {pulse[1]:.4f} ns at {variant}, {pulse[2]}")
        for oscillator in ("osc_fast", "osc_lp"):
            for direction in ("rise_fall", "fall_rise"):
                slot = (variant, "half", oscillator, direction)
                if slot not in figures["variant"]:
                    faults.append(f"{label}: no {oscillator} {direction} figure at {variant}")
                elif figures["variant"][slot] is None:
                    faults.append(f"{label}: no {oscillator} {direction} path at {variant}")
                elif figures["variant"][slot][0] < 0:
                    faults.append(f"{label}: {oscillator} {direction} slack {figures['variant'][slot][0]:.4f} ns "
                                  f"at {variant}, {figures['variant'][slot][1]}")
    if len(figures["variant"]) != 3 * 5:
        faults.append(f"{label}: {len(figures['variant'])} variant lines, expected 15")

    stages = figures["stage"]
    if len(stages) < 2:
        faults.append(f"{label}: {len(stages)} stages from the port to the root")
    elif stages[0][0] != "port" or stages[-1][-1] != "u_core_testmux.u_mux/X":
        faults.append(f"{label}: the stages run from {stages[0][-1]} to {stages[-1][-1]}")
    for group in ["top", *partitions, "mux"]:
        if group not in figures["phase"]:
            faults.append(f"{label}: no phases of {group}")
        elif figures["phase"][group][0] < 1:
            faults.append(f"{label}: no sinks in {group}")
    if not figures["phase_cell"]:
        faults.append(f"{label}: no phases by cell")


def core_phases(figures, partitions):
    """Shortest high and low phase over the core sinks, with their pins."""
    groups = [figures["phase"][group] for group in ["top", *partitions] if group in figures["phase"]]
    high = min(groups, key=lambda entry: entry[1])
    low = min(groups, key=lambda entry: entry[3])
    return high[1], high[2], low[3], low[4]


def report(sessions, partitions, duty):
    lines = ["Core clock phases and pulse width checks (ns)", ""]
    for label, figures in sessions:
        lines.append(f"{label:16s} netlists {figures['netlist']['seq_top']}, {figures['netlist']['seq_plane']}")
        lines.append(f"{'':16s} parasitics {figures['spef']['seq_top']}, {figures['spef']['seq_plane']}")
    lines += ["", "Without derates: the mux output, the root and the core sinks", ""]
    lines.append(f"{'Mode':>9s} {'Corner':>6s} {'Period':>7s} {'Mux high':>9s} {'Mux low':>8s} "
                 f"{'Root high':>9s} {'Root low':>8s} {'Sink high':>9s} {'Sink low':>8s} {'Sink slew':>9s}")
    for label, figures in sessions:
        mode, corner = label.split()
        merge = [stage for stage in figures["stage"] if stage[-1].startswith("u_clkmux.u_merge.")]
        root = figures["stage"][-1]
        high, _, low, _ = core_phases(figures, partitions)
        mux_high = f"{merge[-1][3]:9.4f}" if merge else f"{'--':>9s}"
        mux_low = f"{merge[-1][4]:8.4f}" if merge else f"{'--':>8s}"
        lines.append(f"{mode:>9s} {corner:>6s} {figures['clock'][1]:7.3f} {mux_high} {mux_low} "
                     f"{root[3]:9.4f} {root[4]:8.4f} {high:9.4f} {low:8.4f} {figures['slew_max'][0]:9.4f}")
    lines += ["", "Pulse width checks with the constraints' derates, tightest by cell and side", ""]
    lines.append(f"{'Mode':>9s} {'Corner':>6s} {'Cell':32s} {'Side':5s} {'Required':>8s} {'Actual':>8s} "
                 f"{'Slack':>8s}  Pin")
    for label, figures in sessions:
        mode, corner = label.split()
        for cell, side, required, actual, slack, pin in sorted(figures["pulse_worst"], key=lambda row: row[4]):
            lines.append(f"{mode:>9s} {corner:>6s} {cell:32s} {side:5s} {required:8.4f} {actual:8.4f} "
                         f"{slack:8.4f}  {pin}")
    lines += ["", f"Oscillator duty cycle {duty:.0f}/{100 - duty:.0f}%: worst pulse width slack and "
              "half-cycle slack", ""]
    lines.append(f"{'Mode':>9s} {'Corner':>6s} {'Variant':>8s} {'Pulse':>8s} {'Half':>8s}  Half-cycle endpoint")
    for label, figures in sessions:
        mode, corner = label.split()
        for variant in ["nominal", f"high_{duty:.0f}", f"high_{100 - duty:.0f}"]:
            pulse = figures["variant"].get((variant, "pulse"))
            halves = [value for slot, value in figures["variant"].items()
                      if slot[0] == variant and slot[1] == "half" and value is not None]
            if pulse is None or not halves:
                continue
            least = min(halves, key=lambda value: value[0])
            lines.append(f"{mode:>9s} {corner:>6s} {variant:>8s} {pulse[1]:8.4f} {least[0]:8.4f}  {least[1]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Judge the core clock phase figures")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--duty", type=float, required=True)
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    faults = []
    sessions = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = arguments.folder / f"{mode}_{corner}.txt"
            if not path.is_file():
                faults.append(f"{path} is missing")
                continue
            try:
                figures = read_figures(path, mode, corner)
            except Unread as fault:
                faults.append(str(fault))
                continue
            judge(figures, f"{mode} {corner}", arguments.duty, arguments.partitions, faults)
            sessions.append((f"{mode} {corner}", figures))

    lines = []
    if not faults:
        lines = report(sessions, arguments.partitions, arguments.duty) + [""]
    lines += [f"FAIL  {fault}" for fault in faults]
    lines.append("clock phase: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
