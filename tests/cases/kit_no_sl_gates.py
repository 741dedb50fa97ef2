#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_no_sl_gates.py   Derived kit without the SLVT clock gates
# ---------------------------------------------------------------------------
# Arguments: derived kit folder, output folder. Every ICG*_SL line is taken
# out of the banned list, the RC files are copied as derived, so the check
# must fail on the banned list alone.
import os
import re
import shutil
import sys

kit, output = sys.argv[1:3]
os.makedirs(output, exist_ok=True)
for name in ("setRC.tcl", "rcx_patterns.rules"):
    shutil.copyfile(os.path.join(kit, name), os.path.join(output, name))

with open(os.path.join(kit, "banned_cells.txt")) as handle:
    lines = handle.read().splitlines()
kept = [line for line in lines if not re.fullmatch(r"ICG\w*_ASAP7_75t_SL", line.strip())]
removed = len(lines) - len(kept)
if not removed:
    sys.exit(f"kit_no_sl_gates: no ICG*_SL line in {kit}/banned_cells.txt")
with open(os.path.join(output, "banned_cells.txt"), "w") as handle:
    handle.write("\n".join(kept) + "\n")
print(f"{output}: banned list without its {removed} SLVT clock gates")
