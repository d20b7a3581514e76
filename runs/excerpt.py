#!/usr/bin/env python3
# ============================================================================
# excerpt.py : verdicts and main figures of a sign-off report
# ============================================================================
import argparse
import json
import os
import re
import sys

SETUP_KINDS = ("setup", "output_setup", "recovery", "gating_setup")
HOLD_KINDS = ("hold", "output_hold", "removal", "gating_hold")
TREE = ("clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps")
POWER = ("power_mw", "clock_power_mw", "sequential_power_mw",
         "combinational_power_mw", "macro_power_mw", "leakage_power_mw")
CELLS = ("synth_cells", "logic_cells", "registers", "placed_cells",
         "all_levels_cells", "cell_area_um2")
LVS_COUNTS = ("opens", "shorts", "ports", "devices", "cell_pins")


class Missing(Exception):
    pass


def need(table, key, where):
    if key not in table:
        raise Missing(f"{where} has no '{key}'")
    return table[key]


def check(report, name):
    body = need(report["checks"], name, "checks")
    if not isinstance(body, dict) or "items" not in body:
        raise Missing(f"check '{name}' has no items")
    return body


def item(body, name, check_name):
    for entry in body["items"]:
        if entry.get("name") == name:
            return entry
    raise Missing(f"check '{check_name}' has no item '{name}'")


# Sign-off prints a slack to five significant digits, so a match is judged
# to half the last digit it printed
def printed_match(text, value):
    decimals = len(text.split(".")[1]) if "." in text else 0
    return abs(float(text) - value) <= 0.5 * 10 ** -decimals + 1e-9


SLACK_ITEM = re.compile(r"^(-?[0-9.]+) ns \(at least [^)]*\), (\S+) to (\S+)$")


def path_from_items(items, kinds, mode, corner, figure):
    found = []
    for entry in items:
        kind, _, place = entry["name"].partition("/")
        if kind not in kinds or place != f"{mode}/{corner}":
            continue
        match = SLACK_ITEM.match(entry["text"])
        if not match:
            raise Missing(f"slack item {entry['name']} is not read: {entry['text']}")
        found.append((float(match.group(1)), match.group(1), kind,
                      match.group(2), match.group(3)))
    if not found:
        return None
    worst = min(found)
    if not printed_match(worst[1], figure):
        return None
    return worst[2], worst[3], worst[4], "report.json"


# ----------------------------------------------------------------------------
# Timing reports of the run, for a path that report.json does not name
# ----------------------------------------------------------------------------
PIN_LINE = re.compile(r"\s[\^v] (\S+) \(")


def check_name(description, side):
    if "recovery check" in description:
        return "recovery"
    if "removal check" in description:
        return "removal"
    if "output port" in description:
        return f"output_{side}"
    if "gating" in description:
        return f"gating_{side}"
    return side


def path_from_report(folder, mode, corner, side, figure):
    name = "setup.rpt" if side == "setup" else "hold.rpt"
    path = os.path.join(folder, mode, corner, name)
    if not os.path.isfile(path):
        raise Missing(f"the worst {side} path of {mode} {corner} is not in "
                      f"report.json, and {path} does not exist")
    paths = []
    block = None
    previous = ""
    for line in open(path):
        if line.startswith("Startpoint:"):
            block = {"start": line.split()[1], "pins": [], "arrived": False}
        elif block is None:
            pass
        elif line.startswith("Endpoint:"):
            block["kind"] = check_name(line, side)
        elif previous.startswith("Endpoint:") and line.lstrip().startswith("("):
            block["kind"] = check_name(line, side)
        # The report names a set_max_delay endpoint by its cell's kind, so
        # its group tells it apart
        elif line.startswith("Path Group: path delay"):
            block["kind"] = "max_delay"
        elif not block["arrived"] and PIN_LINE.search(line):
            block["pins"].append(PIN_LINE.search(line).group(1))
        elif "data arrival time" in line:
            block["arrived"] = True
        elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
            starts = [pin for pin in block["pins"]
                      if pin == block["start"] or pin.startswith(block["start"] + "/")]
            if not starts or "kind" not in block:
                raise Missing(f"{path}: a path ending at {line.split()[0]} ns is not read")
            paths.append((float(line.split()[0]), line.split()[0], block["kind"],
                          starts[-1], block["pins"][-1]))
            block = None
        previous = line
    if not paths:
        raise Missing(f"{path} holds no path")
    worst = min(paths)
    if not printed_match(worst[1], figure):
        raise Missing(f"{path}: the worst path, {worst[1]} ns, is not the "
                      f"figure {figure:.6f} ns")
    return worst[2], worst[3], worst[4], name


# ----------------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------------
def excerpt(report, run, timing):
    figures = need(report, "figures", "report.json")
    lines = []
    invocation = "signoff run --release" if need(report, "release", "report.json") else "signoff run"
    lines.append(f"Excerpt of the sign-off report of {need(report, 'name', 'report.json')} "
                 f"(run {run}, {invocation}), written by runs/excerpt.py from the run's "
                 f"report.json and timing reports")

    lines += ["", "Checks"]
    for name, body in need(report, "checks", "report.json").items():
        status = body["status"] if isinstance(body, dict) else body
        first = ""
        if isinstance(body, dict):
            failing = [entry for entry in body.get("items", [])
                       if isinstance(entry, dict) and entry.get("status") != "pass"]
            if failing:
                first = f"  {failing[0]['name']}: {failing[0]['text'][:160]}"
        lines.append(f"  {status.upper():6} {name:12}{first}".rstrip())
    lines.append(f"  verdict {need(report, 'verdict', 'report.json')}")

    # Worst slack by mode and corner
    corners = check(report, "corners")["items"]
    modes = [entry["name"][5:] for entry in corners if entry["name"].startswith("span/")]
    corner_names = [entry["name"][6:] for entry in corners if entry["name"].startswith("files/")]
    if not modes or not corner_names:
        raise Missing("check 'corners' names no mode or no corner")
    places = [(mode, corner) for mode in modes for corner in corner_names]
    items = check(report, "slack")["items"]
    lines += ["", "Worst slack by mode and corner (ns), with its path",
              f"  {'mode':11}{'corner':17}{'kind':6}{'slack':>9}  {'check':14}"
              f"{'from':13}startpoint -> endpoint"]
    for mode, corner in places:
        for kind, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
            figure = need(figures, f"{kind}_slack_{mode}_{corner}_ns", "figures")
            path = (path_from_items(items, kinds, mode, corner, figure)
                    or path_from_report(timing, mode, corner, kind, figure))
            lines.append(f"  {mode:11}{corner:17}{kind:6}{figure:+9.4f}  {path[0]:14}"
                         f"{path[3]:13}{path[1]} -> {path[2]}")
    lines.append(f"  worst over all: setup {need(figures, 'setup_slack_ns', 'figures'):+.4f}, "
                 f"hold {need(figures, 'hold_slack_ns', 'figures'):+.4f}")

    lines += ["", "Clock tree"]
    for key in TREE:
        digits = 1 if key.endswith("_ps") else 4
        lines.append(f"  {key:44}{need(figures, key, 'figures'):10.{digits}f}")

    lines += ["", "Static drop"]
    for key in ("ir_drop_pct", "ir_drop_mv"):
        digits = 3 if key.endswith("_mv") else 4
        lines.append(f"  {key:44}{need(figures, key, 'figures'):10.{digits}f}")
    drops = [entry for entry in check(report, "ir")["items"] if entry["name"].startswith("drop/")]
    if not drops:
        raise Missing("check 'ir' has no drop item")
    for entry in drops:
        lines.append(f"  {entry['name']:44}{entry['text']}")

    lines += ["", "Power"]
    for key in POWER:
        lines.append(f"  {key:44}{need(figures, key, 'figures'):10.4f}")
    lines.append(f"  {'workload':44}{item(check(report, 'power'), 'total', 'power')['text']}")

    lines += ["", "DRC and LVS"]
    lines.append(f"  {'drc_violations':44}{need(figures, 'drc_violations', 'figures'):10d}")
    drc = check(report, "drc")
    for name in ("gds/wires", "gds/cells"):
        lines.append(f"  {'drc ' + name:44}{item(drc, name, 'drc')['text']}")
    lvs = check(report, "lvs")
    for name in LVS_COUNTS:
        text = item(lvs, name, "lvs")["text"]
        if not re.match(r"^\d+ ", text):
            raise Missing(f"lvs item '{name}' gives no count: {text}")
        lines.append(f"  {'lvs ' + name:44}{text}")
    for entry in lvs["items"]:
        if entry["name"].startswith(("macro/", "top/")):
            lines.append(f"  {'lvs ' + entry['name']:44}{entry['text']}")

    lines += ["", "Cells"]
    for key in CELLS:
        value = need(figures, key, "figures")
        lines.append(f"  {key:44}{value:10.1f}" if key.endswith("um2") else f"  {key:44}{value:10d}")
    return lines


parser = argparse.ArgumentParser(description="Excerpt of a sign-off report with its main figures.")
parser.add_argument("report", help="report.json of the run")
parser.add_argument("run", help="name of the run record, for the title line")
parser.add_argument("--timing", help="the run's timing folder (default: timing/ beside report.json)")
parser.add_argument("--out", help="file to write; nothing is written on a failure")
args = parser.parse_args()

try:
    report = json.load(open(args.report))
    timing = args.timing or os.path.join(os.path.dirname(os.path.abspath(args.report)), "timing")
    text = "\n".join(excerpt(report, args.run, timing)) + "\n"
except (Missing, OSError, ValueError, KeyError, TypeError) as error:
    print(f"excerpt.py: {args.report}: {error}", file=sys.stderr)
    sys.exit(1)

if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
else:
    sys.stdout.write(text)
