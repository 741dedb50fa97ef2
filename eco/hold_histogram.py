#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_histogram.py   FF hold slack histogram of endpoint reports
# ---------------------------------------------------------------------------
"""Usage: hold_histogram.py LABEL=REPORT ...

Each report is the timer's endpoint list (report_checks -format end) of
hold at FF. Prints the count of endpoints in 5 ps bins up to 50 ps, the
worst slack and the count under 10 ps, one column a report.
"""
import re
import sys

LINE = re.compile(r"^\S+\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")

columns = []
for argument in sys.argv[1:]:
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
for low in range(-10, 50, 5):
    counts = [sum(1 for s in slacks if low <= s < low + 5) for _, slacks in columns]
    print(f"  {low:4d} to {low + 5:4d}         " + "".join(f"{count:14d}" for count in counts))
print("  worst                 " + "".join(f"{min(slacks):14.1f}" for _, slacks in columns))
print("  under 10 ps           " + "".join(f"{sum(1 for s in slacks if s < 10):14d}" for _, slacks in columns))
print("  endpoints             " + "".join(f"{len(slacks):14d}" for _, slacks in columns))
