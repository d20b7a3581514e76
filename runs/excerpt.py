#!/usr/bin/env python3
# ============================================================================
# excerpt.py : short check-by-check excerpt of a sign-off report
# ============================================================================
import json
import sys

name, report, run = sys.argv[1], sys.argv[2], sys.argv[3]
result = json.load(open(report))
print(f"Excerpt of the sign-off report of {name} (run {run}), check by check, "
      f"written by runs/excerpt.py from its report.json")
for check, body in result["checks"].items():
    status = body["status"] if isinstance(body, dict) else body
    first = ""
    if isinstance(body, dict):
        failing = [item for item in body.get("items", [])
                   if isinstance(item, dict) and item.get("status") != "pass"]
        if failing:
            first = f"  {failing[0]['name']}: {failing[0]['text'][:160]}"
    print(f"{status.upper():6} {check:12}{first}")
print(f"verdict {result['verdict']}")
