#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slack_difference.py   ECO extraction against sign-off, worst endpoints
# ---------------------------------------------------------------------------
"""Usage: slack_difference.py SETUP_ENDS HOLD_ENDS SIGNOFF_FOLDER [COUNT]

SETUP_ENDS and HOLD_ENDS are the ECO's endpoint lists (report_checks
-format end) of setup at SS and hold at FF in mode func. SIGNOFF_FOLDER is
a sign-off output folder of the same layout. For sign-off's worst COUNT
endpoints (100 by default) of each check, prints the ECO's slack minus
sign-off's, in ps. A positive difference means the ECO reads the endpoint
better than sign-off does.
"""
import os
import re
import sys

LINE = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")


def fail(reason):
    print(f"SLACK DIFFERENCE FAIL {reason}")
    sys.exit(1)


def flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                slacks[match.group(1).replace("\\", "")] = float(match.group(4))
    if not slacks:
        fail(f"{path}: no endpoint line")
    return slacks


def signoff_slacks(folder, corner, side, check):
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] != check:
                continue
            if len(fields) < 6:
                fail(f"{path}: unparsed slack row: {line.rstrip()}")
            endpoint = fields[5]
            value = 1000.0 * float(fields[4])
            slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        fail(f"{path}: no {side} {check} slack row")
    return slacks


def compare(label, flow, signoff, count):
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    missing = [name for name, _ in worst if name not in flow]
    if missing:
        fail(f"{label}: {len(missing)} of sign-off's worst endpoints not in the ECO's list, such as {missing[:3]}")
    rows = [(flow[name] - value, name, flow[name], value) for name, value in worst]
    differences = sorted(row[0] for row in rows)
    mean = sum(differences) / len(differences)
    print(f"{label}: sign-off's worst {len(rows)} endpoints, ECO minus sign-off")
    print(f"  worst slack      ECO {min(flow.values()):8.1f} ps   sign-off {worst[0][1]:8.1f} ps")
    print(f"  difference       min {differences[0]:+6.1f}   mean {mean:+6.1f}   "
          f"max {differences[-1]:+6.1f} ps")
    print(f"  95th percentile  {differences[int(0.95 * (len(differences) - 1))]:+6.1f} ps")
    for difference, name, flow_value, value in sorted(rows, key=lambda row: -row[0])[:5]:
        print(f"    {name:60s} ECO {flow_value:8.1f}  sign-off {value:8.1f}  {difference:+6.1f}")
    return differences[-1]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    setup_ends, hold_ends, folder = sys.argv[1:4]
    count = int(sys.argv[4]) if len(sys.argv) == 5 else 100
    try:
        setup = compare("setup SS", flow_slacks(setup_ends), signoff_slacks(folder, "SS", "max", "setup"), count)
        hold = compare("hold FF", flow_slacks(hold_ends), signoff_slacks(folder, "FF", "min", "hold"), count)
    except OSError as error:
        fail(str(error))
    print(f"SLACK DIFFERENCE setup {setup:+.1f} ps hold {hold:+.1f} ps (largest over the worst {count})")


if __name__ == "__main__":
    main()
