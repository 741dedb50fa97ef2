# ---------------------------------------------------------------------------
# abstract_lef.py   Hand-off LEF from the layout tool's abstract
# ---------------------------------------------------------------------------
"""Usage: abstract_lef.py ABSTRACT SUPPLY_PINS OUTPUT

Keeps the abstract's blockages on the routing layers M1 to M8 only, and
makes sure that the VDD and VSS pins carry every M9 strap of the database.
"""
import sys

OBSTRUCTED = [f"M{index}" for index in range(1, 9)]
SUPPLY_LAYER = "M9"


def read_supplies(path):
    straps = {}
    uses = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit(f"{path}: unreadable line: {line.strip()}")
            name, use, layer = fields[:3]
            uses[name] = use
            straps.setdefault(name, []).append((layer, tuple(float(v) for v in fields[3:])))
    return straps, uses


def split_macro(lines):
    """Header lines, pin blocks by name, blockage lines and the tail."""
    head, pins, obs, tail = [], {}, [], []
    order = []
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        block = []
        while True:
            block.append(lines[index])
            index += 1
            if lines[index - 1].strip() == f"END {name}":
                break
        pins[name] = block
        order.append(name)
    if index < len(lines) and lines[index].strip() == "OBS":
        while lines[index].strip() != "END":
            obs.append(lines[index])
            index += 1
        obs.append(lines[index])
        index += 1
    tail = lines[index:]
    return head, order, pins, obs, tail


def pin_rects(block):
    rects = []
    layer = None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, tuple(round(float(v), 3) for v in words[1:5])))
    return rects


def supply_block(name, use, straps):
    block = [f"  PIN {name}\n", "    DIRECTION INOUT ;\n", f"    USE {use} ;\n", "    PORT\n",
             f"      LAYER {SUPPLY_LAYER} ;\n"]
    for layer, rect in straps:
        block.append("        RECT  " + " ".join(f"{v:g}" for v in rect) + " ;\n")
    block += ["    END\n", f"  END {name}\n"]
    return block


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    abstract, supplies, output = sys.argv[1:]
    with open(abstract) as handle:
        lines = handle.readlines()
    straps, uses = read_supplies(supplies)
    head, order, pins, obs, tail = split_macro(lines)
    if not pins:
        raise SystemExit(f"{abstract}: no pins")

    # Supply pins: every database strap on M9
    for name, wanted in straps.items():
        expected = sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in wanted)
        if any(layer != SUPPLY_LAYER for layer, _ in expected):
            raise SystemExit(f"{name} has pins off {SUPPLY_LAYER} in the database")
        found = sorted(pin_rects(pins.get(name, [])))
        if found == expected:
            print(f"{name}: {len(found)} {SUPPLY_LAYER} straps, as in the database")
            continue
        print(f"{name}: the abstract has {len(found)} of {len(expected)} {SUPPLY_LAYER} straps; written from the database")
        if name not in pins:
            order.append(name)
        pins[name] = supply_block(name, uses[name], wanted)

    # Blockages on the routing layers only
    kept = ["  OBS\n"]
    layer = None
    for line in obs[1:-1]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in OBSTRUCTED:
                kept.append(line)
        elif layer in OBSTRUCTED:
            kept.append(line)
    kept.append("  END\n")
    missing = [name for name in OBSTRUCTED if f"    LAYER {name} ;\n" not in kept]
    if missing:
        raise SystemExit(f"{abstract}: no blockage on {' '.join(missing)}")

    with open(output, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(pins[name])
        handle.writelines(kept)
        handle.writelines(tail)
    print(f"{output}: {len(order)} pins, blockages on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}")


if __name__ == "__main__":
    main()
