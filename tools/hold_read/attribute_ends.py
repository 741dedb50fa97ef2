"""attribute_ends.py: FF hold slack per endpoint in four sessions (out/*_hold_ends.txt), and
how much of the repair session's difference comes from the order of reads (constraints before
parasitics) and how much from the joint-input model."""
import re
def ends(tag):
    d = {}
    for line in open(f"out/{tag}_hold_ends.txt"):
        m = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(", line)
        if m: d[m.group(1)] = float(m.group(4))
    return d
ext, base, spef, both = (ends(t) for t in ("extract_ends", "repair_ends", "repair_spef_first_ends", "repair_spef_first_joint0"))
print(f"{'endpoint':75s} {'extract':>8s} {'repair':>8s} {'spef1st':>8s} {'spef1st+j0':>10s} {'order':>7s} {'joint':>7s}")
aim = 5.0
under = sorted((p for p in base if base[p] < aim), key=lambda p: base[p])
for p in under:
    print(f"{p:75s} {ext[p]:8.3f} {base[p]:8.3f} {spef[p]:8.3f} {both[p]:10.3f} {base[p]-spef[p]:+7.3f} {spef[p]-both[p]:+7.3f}")
print(f"endpoints under {aim} ps: extract {sum(v < aim for v in ext.values())}, repair {len(under)}, "
      f"repair spef first {sum(v < aim for v in spef.values())}, repair spef first joint 0 {sum(v < aim for v in both.values())}")
joint = [(spef[p], p, spef[p]-both[p]) for p in spef if spef[p]-both[p] < -0.5]
joint.sort()
print(f"endpoints that the joint model moves by more than 0.5 ps: {len(joint)}; lowest slack among them (spef first, joint on):")
for s, p, d in joint[:5]:
    print(f"  {s:8.3f} ({d:+.3f})  {p}")
