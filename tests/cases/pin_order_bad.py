# ---------------------------------------------------------------------------
# pin_order_bad.py   Pin order file with two neighbours swapped
# ---------------------------------------------------------------------------
"""Usage: pin_order_bad.py PIN_FILE OUTPUT

Swaps the names of rpl1_data[5] and rpl1_data[6] on the north edge, so that
both the check against the pin script and the comparison of two files must
fail on the copy.
"""
import sys

FIRST, SECOND = "rpl1_data[5]", "rpl1_data[6]"

source, output = sys.argv[1:3]
lines = open(source).read().split("\n")
found = 0
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) == 10 and fields[2] in (FIRST, SECOND):
        fields[2] = SECOND if fields[2] == FIRST else FIRST
        lines[index] = "\t".join(fields)
        found += 1
if found != 2:
    raise SystemExit(f"{source}: {FIRST} and {SECOND} not found once each")
with open(output, "w") as handle:
    handle.write("\n".join(lines))
print(f"{output}: {FIRST} and {SECOND} swapped")
