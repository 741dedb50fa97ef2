#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_banned.py   Banned cell instances left in a DEF
# ---------------------------------------------------------------------------
import collections
import sys

from eco_def import DefError, read_cell_list, read_def, split_cell


def fail(reason):
    print(f"ECO BANNED CHECK FAIL {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_banned.py DEF BANNED_LIST")
    def_path, list_path = sys.argv[1:]
    try:
        banned = read_cell_list(list_path)
        design = read_def(def_path)
    except (OSError, DefError) as error:
        fail(str(error))

    if not any(split_cell(component["master"]) for component in design["components"].values()):
        fail(f"no standard cell in {def_path}")

    # Counts by function, Vt and size
    counts = collections.Counter()
    examples = {}
    for component in design["components"].values():
        master = component["master"]
        if master in banned:
            parts = split_cell(master) or (master, "-", "-")
            counts[parts] += 1
            examples.setdefault(parts, component["name"])

    total = sum(counts.values())
    print(f"{def_path}: {len(design['components'])} components, {len(banned)} banned cell names")
    if total:
        print(f"  {'function':<12} {'vt':<3} {'size':<8} {'count':>7}  example")
        for parts in sorted(counts, key=lambda key: (-counts[key], key)):
            function, size, vt = parts
            print(f"  {function:<12} {vt:<3} {size:<8} {counts[parts]:>7}  {examples[parts]}")
        by_vt = collections.Counter()
        for (function, size, vt), count in counts.items():
            by_vt[vt] += count
        print("  by Vt: " + ", ".join(f"{vt} {by_vt[vt]}" for vt in sorted(by_vt)))
        fail(f"{total} banned instances of {len(counts)} cells in {def_path}")
    print(f"ECO BANNED CHECK PASS no banned instance among {len(design['components'])} components")


if __name__ == "__main__":
    main()
