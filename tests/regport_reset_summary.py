#!/usr/bin/env python3
# ============================================================================
# regport_reset_summary.py : verdict and summary of the reset sweep jobs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^POINT (\S+)\s+phase (\d+) lead (\d+) point\s+(\d+) offset\s+([\d.]+) ns\s+(A|B|FAIL)\s+"
                   r"LDADDR (0x[0-9a-fxzXZ]{4}) word (0x[0-9a-fxzXZ]+)((?: LDD[0-2] 0x[0-9a-fxzXZ]{4})*) "
                   r"acks (\d+) ack\s+([-\d.]+) ns\s*(.*)$")
SWEEP = re.compile(r"^SWEEP (\S+) phase (\d+) lead (\d+): (\d+) points, step ([\d.]+) ns, part (\d+)/(\d+) "
                   r"runs points (-?\d+) to (-?\d+)$")
ACK = re.compile(r"^ACK (\S+) phase (\d+) lead (\d+): ([\d.]+) ns ")
BENCH = re.compile(r"^BENCH (PASS|FAIL) ")

TIMEOUT_CODES = {124, 137}


def read_job(folder, name):
    """Parse one job's log and status. Returns a dict with a list of faults."""
    job = {"name": name, "faults": [], "points": [], "sweep": None, "ack": None,
           "bench": None, "exit": None, "wall": None}
    log = folder / f"{name}.log"
    status = folder / f"{name}.status"

    if not status.exists():
        job["faults"].append("no status file, the job did not finish")
    else:
        words = status.read_text().split()
        try:
            job["exit"] = int(words[0])
            job["wall"] = float(words[1])
        except (IndexError, ValueError):
            job["faults"].append(f"unparsed status '{status.read_text().strip()}'")
    if not log.exists():
        job["faults"].append("no log")
        return job

    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("POINT"):
            match = POINT.match(line)
            if not match:
                job["faults"].append(f"unparsed line: {line}")
                continue
            job["points"].append({"index": int(match[4]), "offset": float(match[5]), "outcome": match[6],
                                  "reason": match[12], "line": line})
        elif line.startswith("SWEEP"):
            match = SWEEP.match(line)
            if not match:
                job["faults"].append(f"unparsed line: {line}")
                continue
            job["sweep"] = {"points": int(match[4]), "first": int(match[8]), "last": int(match[9])}
        elif line.startswith("ACK"):
            match = ACK.match(line)
            if match:
                job["ack"] = float(match[4])
            else:
                job["faults"].append(f"unparsed line: {line}")
        elif line.startswith("BENCH"):
            match = BENCH.match(line)
            if match:
                job["bench"] = line
            else:
                job["faults"].append(f"unparsed line: {line}")

    if job["exit"] in TIMEOUT_CODES:
        job["faults"].append(f"timed out (exit {job['exit']})")
    elif job["exit"] not in (None, 0) and job["bench"] is None:
        job["faults"].append(f"crashed (exit {job['exit']})")
    if job["bench"] is None:
        job["faults"].append("no BENCH line")
    elif not job["bench"].startswith("BENCH PASS"):
        job["faults"].append(job["bench"])
    elif job["exit"] not in (None, 0):
        job["faults"].append(f"BENCH PASS but exit {job['exit']}")

    # Every point of the part, once and in order
    sweep = job["sweep"]
    if sweep is None:
        job["faults"].append("no SWEEP line")
    else:
        expected = list(range(sweep["first"], sweep["last"] + 1))
        seen = [point["index"] for point in job["points"]]
        if seen != expected:
            job["faults"].append(f"{len(seen)} point lines, expected points {sweep['first']} to {sweep['last']}")
        if not expected:
            job["faults"].append("the part holds no point")
    return job


def ranges(points):
    """Contiguous runs of failing points as text, with their reasons."""
    runs = []
    for point in points:
        if point["outcome"] != "FAIL":
            continue
        if runs and runs[-1]["last"] + 1 == point["index"] and runs[-1]["reason"] == point["reason"]:
            runs[-1]["last"] = point["index"]
            runs[-1]["to"] = point["offset"]
        else:
            runs.append({"first": point["index"], "last": point["index"], "from": point["offset"],
                         "to": point["offset"], "reason": point["reason"]})
    return runs


def main():
    parser = argparse.ArgumentParser(description="Judge the register port reset sweep jobs.")
    parser.add_argument("--jobs", required=True, type=Path, help="folder of NAME.log and NAME.status")
    parser.add_argument("--sweeps", required=True, nargs="+", help="PHASE:LEAD of every sweep of each mode")
    parser.add_argument("--parts", required=True, nargs="+", help="MODE=PARTS for every mode")
    parser.add_argument("--wall", type=float, help="wall time of all jobs together, in seconds")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    modes = []
    for item in args.parts:
        mode, _, count = item.partition("=")
        modes.append((mode, int(count)))

    pairs = []
    for item in args.sweeps:
        phase, _, lead = item.partition(":")
        pairs.append((int(phase), int(lead)))
    sweeps = [(mode, count, phase, lead) for mode, count in modes for phase, lead in pairs]
    jobs = {}
    for mode, count, phase, lead in sweeps:
        for part in range(count):
            name = f"{mode}.{phase}.{lead}.{part}"
            jobs[name] = read_job(args.jobs, name)

    # Parts of one sweep together cover every point
    groups = []
    for mode, count, phase, lead in sweeps:
        members = [jobs[f"{mode}.{phase}.{lead}.{part}"] for part in range(count)]
        group = {"mode": mode, "phase": phase, "lead": lead, "faults": [], "points": [], "ack": None,
                 "total": None}
        totals = {job["sweep"]["points"] for job in members if job["sweep"]}
        acks = {job["ack"] for job in members if job["ack"] is not None}
        if len(totals) == 1 and len(acks) == 1:
            group["total"] = totals.pop()
            group["ack"] = acks.pop()
            covered = sorted(point["index"] for job in members for point in job["points"])
            if covered != list(range(group["total"])):
                group["faults"].append(f"{len(covered)} of {group['total']} points run")
        else:
            group["faults"].append(f"parts disagree or lack a sweep: points {sorted(totals)}, "
                                   f"acknowledge {sorted(acks)}")
        for job in members:
            group["points"].extend(job["points"])
        group["points"].sort(key=lambda point: point["index"])
        groups.append(group)

    failed_jobs = [job for job in jobs.values() if job["faults"]]
    failed_groups = [group for group in groups if group["faults"]]
    lines = ["Register port reset sweep", ""]

    lines.append(f"{'Job':<20} {'Exit':>4} {'Wall s':>7}  Verdict")
    for name, job in jobs.items():
        exit_text = "-" if job["exit"] is None else str(job["exit"])
        wall_text = "-" if job["wall"] is None else f"{job['wall']:.1f}"
        verdict = "PASS" if not job["faults"] else "FAIL " + "; ".join(job["faults"][:3])
        lines.append(f"{name:<20} {exit_text:>4} {wall_text:>7}  {verdict}")
    if args.wall is not None:
        lines.append(f"All jobs together: {args.wall:.1f} s wall")
    lines.append("")

    lines.append(f"{'Mode':<12} {'Phase':>5} {'Lead':>4} {'Ack ns':>7} {'Points':>6} {'A':>5} {'B':>5} {'Fail':>5}  "
                 "Failing offsets")
    reasons = []
    for group in groups:
        counts = {outcome: sum(1 for point in group["points"] if point["outcome"] == outcome)
                  for outcome in ("A", "B", "FAIL")}
        runs_text = []
        for run in ranges(group["points"]):
            if run["reason"] not in reasons:
                reasons.append(run["reason"])
            number = reasons.index(run["reason"]) + 1
            span = f"{run['from']:.1f}" if run["first"] == run["last"] else f"{run['from']:.1f}-{run['to']:.1f}"
            runs_text.append(f"{span} ({number})")
        ack_text = "-" if group["ack"] is None else f"{group['ack']:.1f}"
        total_text = "-" if group["total"] is None else str(group["total"])
        lines.append(f"{group['mode']:<12} {group['phase']:>5} {group['lead']:>4} {ack_text:>7} {total_text:>6} "
                     f"{counts['A']:>5} {counts['B']:>5} {counts['FAIL']:>5}  {', '.join(runs_text) or 'none'}")
        for fault in group["faults"]:
            lines.append(f"{'':<12} FAIL {fault}")
    lines.append("")
    for number, reason in enumerate(reasons, 1):
        lines.append(f"({number}) {reason}")
    lines.append("")

    lines.append("Points")
    for group in groups:
        lines.extend(point["line"] for point in group["points"])
    lines.append("")

    if failed_jobs or failed_groups:
        lines.append(f"REGPORT RESET FAIL: {len(failed_jobs)} of {len(jobs)} jobs failed, "
                     f"{len(failed_groups)} of {len(groups)} sweeps incomplete")
    else:
        lines.append(f"REGPORT RESET PASS: {len(jobs)} jobs, {len(groups)} sweeps")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    return 1 if failed_jobs or failed_groups else 0


if __name__ == "__main__":
    sys.exit(main())
