# ---------------------------------------------------------------------------
# views_bad_model.py   Timing models with the slow view in the fast slot
# ---------------------------------------------------------------------------
"""Usage: views_bad_model.py LIB_DIR OUTPUT_DIR

Copies the SS and TT models and writes the SS model as pri_FF.lib, as a
session with several corners loaded would give the fast view the slow
clock-to-output. The views check must fail the FF clock-to-output times.
"""
import os
import shutil
import sys

source, output = sys.argv[1:3]
os.makedirs(output, exist_ok=True)
for corner in ("SS", "TT"):
    shutil.copy(os.path.join(source, f"pri_{corner}.lib"), output)
with open(os.path.join(source, "pri_SS.lib")) as handle:
    text = handle.read()
if not text.startswith("library (pri_SS)"):
    raise SystemExit(f"{source}/pri_SS.lib: not the SS model")
with open(os.path.join(output, "pri_FF.lib"), "w") as handle:
    handle.write(text.replace("library (pri_SS)", "library (pri_FF)", 1))
print(f"{output}: pri_FF.lib holds the SS model")
