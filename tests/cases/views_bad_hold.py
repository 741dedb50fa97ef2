# ---------------------------------------------------------------------------
# views_bad_hold.py   Timing models with one input's hold lowered
# ---------------------------------------------------------------------------
"""Usage: views_bad_hold.py LIB_DIR OUTPUT_DIR

Copies every model and lowers both hold times of flt1_data[96] in the SS
model by 5 ps. That port's hold is raised to sign-off's figure, so the
views check must fail the SS hold times on exactly one port.
"""
import os
import re
import shutil
import sys

PORT = "flt1_data[96]"
LOWER_PS = 5.0

source, output = sys.argv[1:3]
os.makedirs(output, exist_ok=True)
for name in sorted(os.listdir(source)):
    if name.endswith(".lib"):
        shutil.copy(os.path.join(source, name), output)

path = os.path.join(output, "pri_SS.lib")
lines = open(path).read().split("\n")
start = lines.index(f'    pin("{PORT}") {{') if f'    pin("{PORT}") {{' in lines else None
if start is None:
    raise SystemExit(f"{path}: no pin {PORT}")
lowered, timing_type = 0, None
for index in range(start + 1, len(lines)):
    if lines[index].strip().startswith("pin("):
        break
    words = lines[index].split()
    if words[:1] == ["timing_type"]:
        timing_type = words[2].rstrip(";")
    match = re.match(r'^(\s*values\(")([-\d.]+)("\);)$', lines[index])
    if match and timing_type == "hold_rising":
        lines[index] = f"{match.group(1)}{float(match.group(2)) - LOWER_PS:.5f}{match.group(3)}"
        lowered += 1
if lowered != 2:
    raise SystemExit(f"{path}: {lowered} hold values of {PORT}, not 2")
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"{output}: hold of {PORT} at SS lowered by {LOWER_PS} ps")
