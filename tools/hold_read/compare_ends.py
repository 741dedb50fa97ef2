"""compare_ends.py A B: FF hold slack per endpoint in two sessions (out/*_hold_ends.txt),
with each path's startpoint from the short lists (paths under 25 ps in both)."""
import re, sys, collections

def ends(tag):
    rows = []
    for line in open(f"out/{tag}_hold_ends.txt"):
        m = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(", line)
        if m:
            rows.append((m.group(1), float(m.group(4))))
    return rows

def starts(tag):
    text = open(f"out/{tag}_hold_short.txt").read()
    pairs = re.findall(r"Startpoint: (\S+)\s+\(([^)]*)\)\s*\n\s*Endpoint: (\S+)", text)
    return pairs

a, b = sys.argv[1], sys.argv[2]
ea, eb = ends(a), ends(b)
sa = starts(a)
# Kind of each endpoint instance: port if every path under 25 ps to it starts at a port
by_inst = collections.defaultdict(set)
for start, what, end in sa:
    by_inst[end].add("port" if "input port" in what else "register")
kind = {}
for pin, slack in ea:
    inst = pin.rsplit("/", 1)[0]
    if inst in by_inst:
        k = by_inst[inst]
        kind[pin] = k.pop() if len(k) == 1 else "mixed"
da, db = dict(ea), dict(eb)
common = [p for p in da if p in db]
print(f"{a}: {len(ea)} endpoints, {b}: {len(eb)}, common {len(common)}")
diffs = collections.defaultdict(list)
for p in common:
    if da[p] < 25 or db[p] < 25:
        diffs[kind.get(p, "unknown")].append(db[p] - da[p])
for k, v in sorted(diffs.items()):
    v.sort()
    print(f"{k:9s} n={len(v):5d}  {b} minus {a}: min {v[0]:+.3f} median {v[len(v)//2]:+.3f} max {v[-1]:+.3f}")
allv = sorted(db[p] - da[p] for p in common)
print(f"all       n={len(allv):5d}  min {allv[0]:+.3f} median {allv[len(allv)//2]:+.3f} max {allv[-1]:+.3f}")
big = [(db[p] - da[p], p, kind.get(p, "?")) for p in common if abs(db[p] - da[p]) > 0.5]
print(f"endpoints differing by more than 0.5 ps: {len(big)}; by kind:", collections.Counter(k for _, _, k in big))
for d, p, k in sorted(big)[:5]: print(f"  {d:+.3f} {k} {p}")
for d, p, k in sorted(big)[-3:]: print(f"  {d:+.3f} {k} {p}")
