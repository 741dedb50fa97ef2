"""arc_table.py LOG_A LOG_B SECTION: the arcs of one path report in two session logs, side by side
(markdown). Lines are matched by their description; the launch clock paths, which end at different
reference registers, are listed one after the other."""
import re, sys

def path(log, section):
    text = open(log).read()
    start = text.index(f"===== HR {section} =====")
    body = text[start:text.index("slack (", start)]
    lines = body.split("\n")
    rows, part = [], "launch"
    for line in lines:
        if "data arrival time" in line:
            part = "capture"; continue
        m = re.match(r"^\s*(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(\S.*)$", line)
        if not m:
            continue
        desc = m.group(5).strip()
        if desc == "data arrival time":
            part = "capture"; continue
        if desc.startswith("clock clk") and part == "launch" and rows:
            part = "capture"
        if desc.endswith("input external delay"):
            part = "data"
        rows.append((part, desc, float(m.group(3)), float(m.group(4))))
    return rows

a_log, b_log, section = sys.argv[1:4]
a, b = path(a_log, section), path(b_log, section)
print(f"| part | arc / pin | {sys.argv[4]} delay | {sys.argv[5]} delay | difference |")
print("|---|---|---:|---:|---:|")
bd = {}
for part, desc, d, t in b:
    bd.setdefault((part, desc), (d, t))
done = set()
for part, desc, d, t in a:
    if (part, desc) in bd and part != "launch":
        db, tb = bd[(part, desc)]
        print(f"| {part} | `{desc}` | {d:.3f} | {db:.3f} | {db - d:+.3f} |")
        done.add((part, desc))
    else:
        print(f"| {part} | `{desc}` | {d:.3f} | | |")
for part, desc, d, t in b:
    if (part, desc) not in done and part == "launch":
        print(f"| {part} | `{desc}` | | {d:.3f} | |")
for name, rows in ((sys.argv[4], a), (sys.argv[5], b)):
    launch = [r for r in rows if r[0] == "launch"]
    data = [r for r in rows if r[0] == "data"]
    cap = [r for r in rows if r[0] == "capture"]
    print(f"\n{name}: launch reference arrival {launch[-1][3]:.3f}, data arrival {data[-1][3]:.3f}, "
          f"data path {data[-1][3] - launch[-1][3]:.3f}, required {cap[-1][3]:.3f}")
