# ---------------------------------------------------------------------------
# sdc_shift_port_case.py   Shift SDC with scan_en held at its port
# ---------------------------------------------------------------------------
"""Usage: sdc_shift_port_case.py SDC OUTPUT

Puts the case analysis of scan_en back on the port, as the signed-off mode
file has it, and drops the holds on its loads, the clock gates' disabled
checks and the port's input delay. The registers behind the clock gates are
then unclocked, so check_setup must fail in a fresh session.
"""
import re
import sys

source, output = sys.argv[1:3]
kept, counts = [], {"holds": 0, "disabled": 0, "delay": 0}
for line in open(source):
    if re.match(r"set_case_analysis 1 \[get_pins \{\S+/SE\}\]$", line.strip()):
        counts["holds"] += 1
        continue
    if line.startswith("set_disable_timing -from {CLK} -to {SE} "):
        counts["disabled"] += 1
        continue
    if line.startswith("set_input_delay ") and line.rstrip().endswith("[get_ports {scan_en}]"):
        counts["delay"] += 1
        continue
    kept.append(line)
kept.append("set_case_analysis 1 [get_ports {scan_en}]\n")
if not all(counts.values()):
    raise SystemExit(f"{source}: not a hand-off shift file ({counts})")
with open(output, "w") as handle:
    handle.writelines(kept)
print(f"{output}: scan_en held at its port; dropped {counts['holds']} pin holds, "
      f"{counts['disabled']} disabled gate checks and {counts['delay']} input delay")
