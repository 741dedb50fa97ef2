#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_histogram.py   FF hold slack histogram of endpoint reports
# ---------------------------------------------------------------------------
"""Usage: hold_histogram.py [--margin PS] LABEL=REPORT ...

Each report is the timer's endpoint list (report_checks -format end) of
hold at FF. Prints the count of endpoints in 5 ps bins up to 50 ps, the
worst slack and the count under the margin (10 ps by default), one column
a report.
"""
import math
import re
import sys

LINE = re.compile(r"^\S+\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")

arguments = sys.argv[1:]
margin = 10.0
if arguments[:1] == ["--margin"]:
    margin = float(arguments[1])
    arguments = arguments[2:]
if not arguments:
    sys.exit(__doc__)
columns = []
for argument in arguments:
    label, path = argument.split("=", 1)
    slacks = []
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                slacks.append(float(match.group(3)))
    if not slacks:
        sys.exit(f"{path}: no endpoint line")
    columns.append((label, slacks))

print("hold slack at FF (ps)   " + "".join(f"{label:>14}" for label, _ in columns))
start = min(-10, 5 * math.floor(min(min(slacks) for _, slacks in columns) / 5))
for low in range(start, 50, 5):
    counts = [sum(1 for s in slacks if low <= s < low + 5) for _, slacks in columns]
    print(f"  {low:4d} to {low + 5:4d}         " + "".join(f"{count:14d}" for count in counts))
print("  worst                 " + "".join(f"{min(slacks):14.1f}" for _, slacks in columns))
print(f"  under {margin:4.1f} ps         " + "".join(f"{sum(1 for s in slacks if s < margin):14d}" for _, slacks in columns))
print("  endpoints             " + "".join(f"{len(slacks):14d}" for _, slacks in columns))
