#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# census.py   Banned instances of the frozen database and their cost
# ---------------------------------------------------------------------------
"""Usage: census.py DEF LEF_DIR BANNED_LIST TABLE [HOLD_DELAYS BUFFER_DELAYS]

Counts the banned instances of a placed DEF by function, Vt and size, the
cells that the replacement table adds, the inverter pairs that a rebuilt
network can drop, and the standard-cell area before and after. With the two
delay files (instance, cell, fall and rise delay at FF, before and after a
one-for-one swap to BUFx2), each hold buffer's chain length is estimated.
"""
import collections
import glob
import math
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SIZE = re.compile(r"^(?P<function>.+?)(?P<size>xp\d+|x\d+(?:p\d+)?(?:DC|f)?)_ASAP7_75t_(?P<flavor>R|L|SL)$")

def read_def(path):
    components, nets = {}, {}
    section = None
    with open(path) as handle:
        text = handle.read()
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        components[match.group(1)] = match.group(2)
    body = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for chunk in body.split("\n    - ")[1:]:
        head = re.split(r"\s\+\s|;", chunk, maxsplit=1)[0]
        name = head.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    pins = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", text[text.index("\nPINS"):text.index("\nEND PINS")], re.M))
    return components, nets, pins

def read_widths(lef_dir):
    widths = {}
    for path in glob.glob(f"{lef_dir}/asap7sc7p5t_28_*_1x_220121a.lef"):
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
            widths[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return widths

def read_table(path):
    table = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        kind = fields[1]
        cells = [field for field in fields[2:] if "=" not in field]
        table[fields[0]] = (kind, cells)
    return table

def main():
    def_path, lef_dir, banned_path, table_path = sys.argv[1:5]
    delays = sys.argv[5:7]
    components, nets, ports = read_def(def_path)
    areas = read_widths(lef_dir)
    banned = {line.split()[0] for line in open(banned_path) if line.strip() and not line.startswith("#")}
    table = read_table(table_path)
    logic = {name: master for name, master in components.items()
             if not PHYSICAL.match(master) and not master.startswith("fakeram")}

    # Loads and driver of every net
    loads = collections.defaultdict(list)
    driven = {}
    output_pins = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in output_pins:
                driven[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))

    by_cell = collections.Counter(master for master in logic.values() if master in banned)
    print(f"logic instances of the frozen database: {len(logic)}")
    print(f"banned instances: {sum(by_cell.values())} ({100 * sum(by_cell.values()) / len(logic):.1f}%)")

    # By function, Vt and size
    print("\nbanned instances by function, Vt and size")
    by_function = collections.defaultdict(collections.Counter)
    for master, count in by_cell.items():
        match = SIZE.match(master)
        by_function[match["function"]][(match["flavor"], match["size"])] += count
    for function in sorted(by_function, key=lambda f: -sum(by_function[f].values())):
        parts = ", ".join(f"{flavor} {size} {count}" for (flavor, size), count in sorted(by_function[function].items()))
        print(f"  {function:10} {sum(by_function[function].values()):7}   {parts}")

    # By kind of replacement
    kinds = collections.Counter()
    extras = collections.Counter()
    pairs = collections.Counter()
    for name, master in logic.items():
        if master not in banned:
            continue
        kind, cells = table[master]
        kinds[kind] += 1
        if kind == "network":
            function = SIZE.match(master)["function"]
            extras[function] += len(cells) - 1
            if cells[-1].startswith("INV"):
                net = driven.get((name, "Y"))
                sinks = loads.get(net, []) if net else []
                if net and net not in ports and len(sinks) == 1 and logic.get(sinks[0][0], "").startswith("INV"):
                    pairs[function] += 1
    print("\nbanned instances by replacement")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:8} {count:7}")
    print("\nrebuilt networks: extra cells, and inverter pairs that can be dropped")
    for function, count in sorted(extras.items(), key=lambda item: -item[1]):
        print(f"  {function:10} {count:7}   pairs {pairs[function]}")
    network_extra = sum(extras.values())
    pair_count = sum(pairs.values())
    print(f"  total      {network_extra:7}   pairs {pair_count}")

    # Hold buffers
    hold_extra = 0
    if delays:
        before = {line.split()[0]: line.split() for line in open(delays[0])}
        after = {line.split()[0]: line.split() for line in open(delays[1])}
        stage = collections.defaultdict(list)
        for name, fields in after.items():
            stage[fields[1]].append(min(float(fields[2]), float(fields[3])))
        internal = {cell: sorted(values)[len(values) // 20] for cell, values in stage.items()}
        lengths = collections.Counter()
        shortfall = []
        for name, fields in before.items():
            old = max(float(fields[2]), float(fields[3]))
            new = max(float(after[name][2]), float(after[name][3]))
            step = internal[after[name][1]]
            length = 1 + max(0, math.ceil((old - new) / step))
            lengths[(fields[1], length)] += 1
            hold_extra += length - 1
            shortfall.append(old - new)
        shortfall.sort()
        print("\nhold buffers: chain of BUFx2 needed for the old FF delay (estimate)")
        for (cell, length), count in sorted(lengths.items()):
            print(f"  {cell:22} x{length}  {count:6}")
        print(f"  one-for-one BUFx2 loses {shortfall[len(shortfall) // 2]:.1f} ps at the median, "
              f"{shortfall[-1]:.1f} ps at most; internal stage "
              + ", ".join(f"{cell} {value:.1f} ps" for cell, value in sorted(internal.items())))
        print(f"  extra buffers {hold_extra}")

    # Area
    before_area = sum(areas[master] for master in logic.values())
    after_area = 0.0
    for name, master in logic.items():
        if master in banned:
            kind, cells = table[master]
            after_area += sum(areas[cell] for cell in cells)
        else:
            after_area += areas[master]
    print(f"\nlogic cell area {before_area:.1f} um2 before, {after_area:.1f} um2 after the one-for-one and network swaps "
          f"(+{100 * (after_area / before_area - 1):.1f}%), hold chains not included")

    base = len(logic)
    added = network_extra + hold_extra
    print(f"\nadded by the replacement alone: {network_extra} network cells, {hold_extra} hold buffers, "
          f"{added} in all = {100 * added / base:.1f}% of {base}; "
          f"with inverter pairs dropped {added - pair_count} = {100 * (added - pair_count) / base:.1f}%")

if __name__ == "__main__":
    main()
