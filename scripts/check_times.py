#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_times.py : wall time of each sign-off check group
# ----------------------------------------------------------------------------
import argparse
import json
import sys

GROUPS = {
    "function": ["bench", "gatesim", "coverage", "mutants"],
    "logic": ["equiv", "rtl", "structure", "crossings", "frozen"],
    "timing": ["corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions"],
    "layout": ["placement", "macros", "grid", "routing", "antenna", "power", "ir"],
    "decks": ["drc", "lvs"],
}

parser = argparse.ArgumentParser()
parser.add_argument("report")
options = parser.parse_args()

try:
    report = json.load(open(options.report))
    checks = report["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"check_times: cannot read {options.report}: {error}")

# Checks of one group share tool sessions and run side by side, so a group
# takes as long as its slowest check.
print(f"{'group':10s} {'slowest check':14s} {'minutes':>8s}")
for group, names in GROUPS.items():
    timed = [(checks[name].get("seconds", 0.0), name) for name in names if name in checks]
    if not timed:
        continue
    seconds, name = max(timed)
    print(f"{group:10s} {name:14s} {seconds / 60:8.1f}")
others = [(check.get("seconds", 0.0), name) for name, check in checks.items()
          if not any(name in names for names in GROUPS.values())]
seconds, name = max(others)
print(f"{'other':10s} {name:14s} {seconds / 60:8.1f}")
print(f"verdict: {report.get('verdict', 'none')}")
