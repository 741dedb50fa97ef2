# ---------------------------------------------------------------------------
# compare_pin_order.py   Two pin order files compared pin by pin
# ---------------------------------------------------------------------------
"""Usage: compare_pin_order.py [--order-only] FIRST SECOND

Passes when both files hold the same pins on the same edges, in the same
order, on the same layers and with the same rectangles (to the nanometre).

With --order-only, for levels of different outlines such as pri and the
speed grade pri_1000, the outline, the rectangles and the supply pins over
the area (whose count follows the die's width) are left out: the same
signal pins on the same edges, in the same order, on the same layers.
"""
import os
import sys

COLUMNS = ["edge", "order", "pin", "layer", "x", "y", "x_min", "y_min", "x_max", "y_max"]


def read(path):
    rows, outline = {}, {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# die ") or line.startswith("# core "):
                words = line.split()
                outline[words[1]] = words[2:]
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{path}: unreadable line: {line}")
            rows[(fields[0], int(fields[1]))] = fields
    if not rows or set(outline) != {"die", "core"}:
        raise SystemExit(f"{path}: no pins or no outline")
    return rows, outline


def main():
    arguments = sys.argv[1:]
    order_only = "--order-only" in arguments
    if order_only:
        arguments.remove("--order-only")
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    first, second = arguments
    absent = [path for path in (first, second) if not os.path.exists(path)]
    if absent:
        print(f"PIN ORDER COMPARE FAIL: {' and '.join(absent)} missing")
        sys.exit(1)
    rows_a, outline_a = read(first)
    rows_b, outline_b = read(second)
    if order_only:
        supplies = [sum(1 for edge, _ in rows if edge == "area") for rows in (rows_a, rows_b)]
        print(f"supply pins over the area: {supplies[0]} and {supplies[1]}, not compared")
        rows_a = {key: row for key, row in rows_a.items() if key[0] != "area"}
        rows_b = {key: row for key, row in rows_b.items() if key[0] != "area"}
    faults = []
    for name in ("die", "core"):
        if not order_only and outline_a[name] != outline_b[name]:
            faults.append(f"{name}: {' '.join(outline_a[name])} against {' '.join(outline_b[name])}")
    for key in sorted(set(rows_a) | set(rows_b)):
        a, b = rows_a.get(key), rows_b.get(key)
        if a is None or b is None:
            present = a or b
            faults.append(f"{key[0]} {key[1]}: {present[2]} only in {'the first' if a else 'the second'} file")
        elif (a[2:4] != b[2:4]) if order_only else (a[2:] != b[2:]):
            differs = [column for column, x, y in zip(COLUMNS[2:], a[2:], b[2:]) if x != y]
            faults.append(f"{key[0]} {key[1]}: {a[2]} against {b[2]} ({', '.join(differs)} differ)")
    edges = sorted({edge for edge, _ in rows_a})
    print(f"{first}: {len(rows_a)} pin shapes; {second}: {len(rows_b)}; edges {' '.join(edges)}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults:
        print(f"PIN ORDER COMPARE FAIL: {len(faults)} differences")
        sys.exit(1)
    if order_only:
        print("PIN ORDER COMPARE PASS: same signal pins, edges, order and layers (outlines, rectangles and supply pins not compared)")
    else:
        print("PIN ORDER COMPARE PASS: same pins, edges, order, layers and rectangles")


if __name__ == "__main__":
    main()
