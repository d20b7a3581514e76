#!/usr/bin/env python3
# ============================================================================
# timing_checks.py : Poppy's warnings and timing checks of a timed run
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

SUMMARY = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$")
HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
CLEAR_CHECKS = {"$recovery", "$removal", "$recrem"}
UNJUDGED = re.compile(r"^UNJUDGED (\d+) (\d+)$")
SCOPE = "clkmux_timed_tb.dut."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--first-stage", action="append", default=[])
    parser.add_argument("--clear-release", action="append", default=[],
                        help="register whose clear an outside reset releases while its D input is 0")
    options = parser.parse_args()

    faults = []
    for path in (options.log, options.report):
        if not Path(path).is_file():
            print(f"timing checks: missing {path}")
            return 1

    # Any warning or error of the simulator, the SDF's unapplied entries
    # among them
    windows = []
    expected = None
    for line in Path(options.log).read_text(errors="replace").splitlines():
        if line.startswith("poppy:"):
            faults.append(f"simulator: {line}")
        if SUMMARY.match(line):
            expected = int(SUMMARY.match(line).group(1))
        match = UNJUDGED.match(line)
        if match:
            windows.append((int(match.group(1)), int(match.group(2))))

    # The count is printed in the log, the violations go to the report
    lines = Path(options.report).read_text().splitlines()
    if expected is None:
        print(f"timing checks: no summary of the timing checks in {options.log}")
        return 1
    if not lines or lines[0] != HEADER:
        print(f"timing checks: {options.report} does not start with its header line")
        return 1
    rows = [line.split("\t") for line in lines[1:] if line.strip()]
    if len(rows) != expected:
        faults.append(f"report lists {len(rows)} violations, its summary {expected}")

    allowed = Counter()
    unjudged = 0
    for row in rows:
        if len(row) != 8 or not row[0].isdigit() or not row[1].startswith(SCOPE):
            faults.append(f"unparsed report row: {' '.join(row)}")
            continue
        time = int(row[0])
        instance = row[1][len(SCOPE):]
        check = row[3]
        if any(start <= time <= end for start, end in windows):
            unjudged += 1
        elif check in DATA_CHECKS and any(fnmatch.fnmatchcase(instance, pattern) for pattern in options.first_stage):
            allowed[instance] += 1
        elif check in CLEAR_CHECKS and any(fnmatch.fnmatchcase(instance, pattern) for pattern in options.clear_release):
            allowed[instance] += 1
        else:
            faults.append(f"{check} on {instance} at {time / 1000:.3f} ns, short by {row[7]} ps")

    stages = ", ".join(f"{name} {count}" for name, count in sorted(allowed.items())) or "none"
    print(f"timing checks: {len(rows)} violations; on first synchronizer stages {sum(allowed.values())} ({stages}); "
          f"in unjudged windows {unjudged}; elsewhere {len(rows) - sum(allowed.values()) - unjudged}")
    for fault in faults[:20]:
        print(f"timing checks: FAIL {fault}")
    if len(faults) > 20:
        print(f"timing checks: {len(faults) - 20} more faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
