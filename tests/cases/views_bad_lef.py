# ---------------------------------------------------------------------------
# views_bad_lef.py   LEF copy with one signal pin renamed
# ---------------------------------------------------------------------------
"""Usage: views_bad_lef.py LEF OUTPUT

Renames flt2_data[17] to flt2_data_17, as a hand edit might, so that the
views check must miss one port of the netlist and the RTL in the LEF.
"""
import sys

OLD = "flt2_data[17]"
NEW = "flt2_data_17"

source, output = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
for keyword in ("PIN", "END"):
    if f"  {keyword} {OLD}\n" not in text:
        raise SystemExit(f"{source}: no {keyword} line for {OLD}")
    text = text.replace(f"  {keyword} {OLD}\n", f"  {keyword} {NEW}\n")
with open(output, "w") as handle:
    handle.write(text)
print(f"{output}: {OLD} renamed to {NEW}")
