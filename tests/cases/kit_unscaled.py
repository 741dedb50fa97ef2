#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_unscaled.py   Kit folder with the installed, unscaled RC files
# ---------------------------------------------------------------------------
# Arguments: platform folder, derived kit folder, output folder. The RC
# files are copied from the platform unchanged and the banned list from the
# derived kit, so the check must fail on the capacitances alone.
import os
import shutil
import sys

platform, kit, output = sys.argv[1:4]
os.makedirs(output, exist_ok=True)
for name in ("setRC.tcl", "rcx_patterns.rules"):
    shutil.copyfile(os.path.join(platform, name), os.path.join(output, name))
shutil.copyfile(os.path.join(kit, "banned_cells.txt"), os.path.join(output, "banned_cells.txt"))
print(f"{output}: installed setRC.tcl and rcx_patterns.rules, derived banned list")
