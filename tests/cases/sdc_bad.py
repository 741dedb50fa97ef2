# ---------------------------------------------------------------------------
# sdc_bad.py   Stand-alone SDC with one input left unconstrained
# ---------------------------------------------------------------------------
"""Usage: sdc_bad.py SDC OUTPUT

Drops both input delays of pcie_rsp_valid, so that check_setup must report
an unconstrained input in a fresh session.
"""
import sys

PORT = "[get_ports {pcie_rsp_valid}]"

source, output = sys.argv[1:3]
kept, dropped = [], 0
for line in open(source):
    if line.startswith("set_input_delay") and line.rstrip().endswith(PORT):
        dropped += 1
        continue
    kept.append(line)
if dropped != 2:
    raise SystemExit(f"{source}: expected 2 input delays on pcie_rsp_valid, found {dropped}")
with open(output, "w") as handle:
    handle.writelines(kept)
print(f"{output}: input delays of pcie_rsp_valid dropped")
