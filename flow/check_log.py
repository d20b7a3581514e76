#!/usr/bin/env python3
# ==========================================================================
# check_log.py : fails a stage on warnings while reading constraints
# ==========================================================================

import re
import sys

BEGIN = "flow: constraints begin"
END = "flow: constraints end"

# A get_ports or get_pins that matches nothing, or an SDC command that is
# not understood, is only a warning to the timer, so every warning printed
# between the markers fails the stage.
path = sys.argv[1]
inside = False
opened = 0
faults = []
with open(path, errors="replace") as log:
    for number, line in enumerate(log, 1):
        if line.startswith(BEGIN):
            inside = True
            opened += 1
        elif line.startswith(END):
            if not inside:
                faults.append(f"{number}: end marker without a begin marker")
            inside = False
        elif inside and re.search(r"\b(warning|error)\b", line, re.I):
            faults.append(f"{number}: {line.rstrip()}")
if inside:
    faults.append("the constraints were not read to the end")

for fault in faults:
    print(f"{path}:{fault}")
if faults:
    sys.exit(f"check_log.py: {len(faults)} faults while reading constraints")
print(f"check_log.py: {path}: constraints read {opened} times without warnings")
