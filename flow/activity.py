#!/usr/bin/env python3
# ==========================================================================
# activity.py : workload activity of one level from SAIF
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')

parser = argparse.ArgumentParser()
parser.add_argument("saif")
parser.add_argument("--scope", action="append", required=True,
                    help="instance path with '.', such as seq_top_tb.dut.u_plane0; "
                         "several are averaged")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"activity.py: {text}")


# --------------------------------------------------------------------------
# SAIF reader
# --------------------------------------------------------------------------

# Every net under an INSTANCE becomes path.name with its escapes removed,
# such as u_fbc.g_total[0].total_q[3], with its T0, T1, TX and TC.
def read_saif(path):
    tokens = TOKEN.findall(Path(path).read_text())
    signals = {}
    header = {}
    names = []
    groups = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if not groups:
                fail(f"{path}: unbalanced ')' at token {index}")
            if groups.pop() == "INSTANCE":
                names.pop()
            index += 1
            continue
        if token != "(":
            fail(f"{path}: unexpected '{token}' at token {index}")
        keyword = tokens[index + 1]
        if keyword == "INSTANCE":
            names.append(tokens[index + 2].replace("\\", ""))
            groups.append("INSTANCE")
            index += 3
            continue
        if keyword in ("SAIFILE", "NET", "PORT"):
            groups.append(keyword)
            index += 2
            continue
        if groups and groups[-1] in ("NET", "PORT"):
            name = ".".join(names + [keyword.replace("\\", "")])
            values = {}
            index += 2
            while tokens[index] == "(":
                field, number, close = tokens[index + 1:index + 4]
                if close != ")" or not number.isdigit():
                    fail(f"{path}: {name}: unreadable field {field}")
                values[field] = int(number)
                index += 4
            if tokens[index] != ")":
                fail(f"{path}: {name}: unexpected '{tokens[index]}'")
            missing = {"T0", "T1", "TC"} - set(values)
            if missing:
                fail(f"{path}: {name} has no {', '.join(sorted(missing))}")
            signals[name] = values
            index += 1
            continue
        # A header entry such as (DURATION 136288600)
        end = tokens.index(")", index)
        header[keyword] = tokens[index + 2:end]
        index = end + 1
    if groups:
        fail(f"{path}: {len(groups)} groups left open at the end")
    return header, signals


header, signals = read_saif(args.saif)

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------
UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
try:
    count, unit = header["TIMESCALE"]
    tick_ns = float(count) * UNITS_NS[unit]
    duration_ns = float(header["DURATION"][0]) * tick_ns
except (KeyError, ValueError):
    fail(f"{args.saif}: no usable TIMESCALE and DURATION in the header")
if duration_ns <= 0:
    fail(f"{args.saif}: duration {duration_ns} ns")

# --------------------------------------------------------------------------
# Signals of each scope, averaged
# --------------------------------------------------------------------------
tables = []
for scope in args.scope:
    prefix = scope + "."
    table = {name[len(prefix):]: values for name, values in signals.items() if name.startswith(prefix)}
    if not table:
        fail(f"{args.saif}: nothing under scope {scope}")
    tables.append(table)

names = sorted(tables[0])
for scope, table in zip(args.scope[1:], tables[1:]):
    if set(table) != set(names):
        differing = sorted(set(table) ^ set(names))
        fail(f"scopes {args.scope[0]} and {scope} differ in {len(differing)} signals, "
             f"such as {', '.join(differing[:5])}")

rows = []
unknown = 0
for name in names:
    toggles = high = known = 0.0
    for table in tables:
        values = table[name]
        toggles += values["TC"]
        high += values["T1"] * tick_ns
        known += (values["T0"] + values["T1"]) * tick_ns
    toggles /= len(tables)
    high /= len(tables)
    known /= len(tables)
    # A signal that is X for part of the run gets the duty of its known part
    duty = high / known if known > 0 else 0.0
    if known == 0:
        unknown += 1
    rows.append(f"{name}\t{toggles:.2f}\t{high:.3f}\t{duty:.6f}\t{toggles / duration_ns:.6e}")

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
lines = [
    f"# Written by flow/activity.py from {args.saif}",
    f"# Scopes averaged: {' '.join(args.scope)}",
    f"# Signals never 0 or 1 in the run, given duty 0: {unknown}",
    f"duration_ns\t{duration_ns:.3f}",
    "signal\ttoggles\thigh_ns\tduty\tdensity_per_ns",
]
out.write_text("\n".join(lines + rows) + "\n")
print(f"activity.py: {len(rows)} signals of {len(args.scope)} scope(s) over {duration_ns:.1f} ns "
      f"into {out}, {unknown} never known")
