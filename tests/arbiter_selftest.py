#!/usr/bin/env python3
# ============================================================================
# arbiter_selftest.py : arbiter assertions on broken copies of the RTL
# ============================================================================

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

BUILD = Path("build/selftest/arbiter")

# The make target of each bench, the variable that names its build folder,
# and its run: the locked bench's arbiter run, or the urgency bench's
BENCHES = {
    "arbiter": ("bench", "BENCH_BUILD", ["BENCH_RUNS=arbiter"]),
    "urgency": ("urgency", "URGENCY_BUILD", []),
}

# Each case breaks one line of seq_pumparb.sv and names the run that must
# then fail and the lines that it must print
CASES = [
    dict(name="fresh_holder",
         old="looked_up        <= req & (looked_up | lookup_pick);",
         new="looked_up        <= req & lookup_pick;",
         run="arbiter",
         expect=[r"holder_not_fresh"]),
    dict(name="grant_without_request",
         old="assign eligible = pending & ~over_budget & fits",
         new="assign eligible = ~over_budget & fits",
         run="arbiter",
         expect=[r"grant_needs_request", r"BENCH FAIL .* not at a pump request"]),
    dict(name="urgent_before_pending",
         old="if (!pending[plane] || grant_now[plane] || deny_now[plane]) begin\n"
             "          seen[plane] <= 2'd0;",
         new="if (!pending[plane] && grant_now[plane] || deny_now[plane]) begin\n"
             "          seen[plane] <= 2'd0;",
         run="urgency",
         expect=[r"BENCH FAIL .* waited for plane 1, which had seen no other grant"]),
]


def run_case(case, files):
    folder = BUILD / case["name"]
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree("rtl", folder / "rtl")

    source = folder / "rtl" / "seq_pumparb.sv"
    text = source.read_text()
    if text.count(case["old"]) != 1:
        print(f"FAIL  {case['name']}: the line to break is not in rtl/seq_pumparb.sv once")
        return False
    source.write_text(text.replace(case["old"], case["new"]))

    broken = " ".join(str(folder / f) if f.startswith("rtl/") else f for f in files)
    run = case["run"]
    target, build, extra = BENCHES[run]
    command = ["make", "--no-print-directory", target, f"{build}={folder}",
               f"BENCH_RTL={broken}"] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    log = folder / f"{run}.log"
    if not log.exists():
        print(f"FAIL  {case['name']}: no log of the {run} run")
        print(result.stdout[-2000:], result.stderr[-2000:])
        return False
    lines = log.read_text(errors="replace").splitlines()

    passed = result.returncode != 0
    if not passed:
        print(f"FAIL  {case['name']}: the {run} run passed on the broken RTL")
    for pattern in case["expect"]:
        hit = next((line for line in lines if re.search(pattern, line)), None)
        if hit is None:
            print(f"FAIL  {case['name']}: no line matches '{pattern}'")
            passed = False
        else:
            print(f"      {case['name']}: {hit.strip()}")
    if passed:
        print(f"PASS  {case['name']}: the {run} run failed as expected")
    return passed


def main():
    files = json.load(open("designs/seq_top.json"))["files"]
    results = [run_case(case, files) for case in CASES]
    if not all(results):
        sys.exit(1)
    print("arbiter_selftest: every broken copy was caught")


if __name__ == "__main__":
    main()
