# ---------------------------------------------------------------------------
# shift_paths_bad.py   Shift-mode endpoint slacks with two faults
# ---------------------------------------------------------------------------
"""Usage: shift_paths_bad.py ENDPOINTS_DIR OUTPUT_DIR

Copies the fresh sessions' endpoint files. In the SS shift file the setup
slack of the first SI endpoint grows by 50 ps and the hold slack of the
second is left untimed, so that the views check must fail on the shift
paths at SS, for setup outside the tolerance and for hold untimed.
"""
import os
import shutil
import sys

source, output = sys.argv[1:3]
os.makedirs(output, exist_ok=True)
for name in os.listdir(source):
    if name.startswith("endpoints_") and name.endswith(".tsv"):
        shutil.copy(os.path.join(source, name), os.path.join(output, name))

path = os.path.join(output, "endpoints_shift_SS.tsv")
lines = open(path).read().split("\n")
changed = []
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) != 5 or not fields[0].endswith("/SI") or "none" in fields[1:]:
        continue
    if not changed:
        fields[1] = f"{float(fields[1]) + 50.0:.1f}"
    else:
        fields[2] = "none"
    lines[index] = "\t".join(fields)
    changed.append(fields[0])
    if len(changed) == 2:
        break
if len(changed) != 2:
    raise SystemExit(f"{path}: fewer than two timed SI endpoints")
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"{path}: setup of {changed[0]} +50 ps, hold of {changed[1]} untimed")
