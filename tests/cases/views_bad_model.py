# ---------------------------------------------------------------------------
# views_bad_model.py   Timing models with the slow view in the fast slot
# ---------------------------------------------------------------------------
"""Usage: views_bad_model.py LIB_DIR OUTPUT_DIR

Copies the SS and TT models and writes the SS models, late and early, as
the FF ones, as a session with several corners loaded would give the fast
view the slow clock-to-output. The views check must fail the FF early
clock-to-output times, which then lie above sign-off's.
"""
import os
import shutil
import sys

source, output = sys.argv[1:3]
os.makedirs(output, exist_ok=True)
for corner in ("SS", "TT"):
    for suffix in ("", "_early"):
        shutil.copy(os.path.join(source, f"pri_{corner}{suffix}.lib"), output)
for suffix in ("", "_early"):
    with open(os.path.join(source, f"pri_SS{suffix}.lib")) as handle:
        text = handle.read()
    if not text.startswith(f"library (pri_SS{suffix})"):
        raise SystemExit(f"{source}/pri_SS{suffix}.lib: not the SS model")
    with open(os.path.join(output, f"pri_FF{suffix}.lib"), "w") as handle:
        handle.write(text.replace(f"library (pri_SS{suffix})", f"library (pri_FF{suffix})", 1))
print(f"{output}: pri_FF.lib and pri_FF_early.lib hold the SS models")
