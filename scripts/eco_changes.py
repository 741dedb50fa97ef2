#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_changes.py   Logic instance changes between frozen and ECO DEF
# ---------------------------------------------------------------------------
import argparse
import collections
import sys

from eco_def import DefError, is_logic, read_cell_list, read_def

LIMIT = 5.0
KINDS = {"size": (1, 1), "lvt": (1, 1), "network": (2, None), "hold": (1, None)}
NETWORK_PREFIX = "eco_rebuild_"
HOLD_PREFIX = "eco_hold_"


def fail(reason):
    print(f"ECO CHANGES CHECK FAIL {reason}")
    sys.exit(1)


def read_replacements(path):
    table = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.split("#", 1)[0].rstrip("\n")
            if not text.strip():
                continue
            fields = [field.strip() for field in text.split("\t") if field.strip()]
            if len(fields) < 3 or fields[1] not in KINDS:
                raise DefError(f"{path}:{number}: unparsed row: {line.rstrip()}")
            # A network row's pin fields (PIN=SOURCE,...>OUT) follow its cells
            banned_cell, kind = fields[0], fields[1]
            cells = [field for field in fields[2:] if "=" not in field]
            least, most = KINDS[kind]
            if len(cells) < least or (most and len(cells) > most):
                raise DefError(f"{path}:{number}: {kind} row with {len(cells)} cells")
            if banned_cell in table:
                raise DefError(f"{path}:{number}: {banned_cell} listed twice")
            table[banned_cell] = (kind, cells)
    if not table:
        raise DefError(f"{path}: no rows")
    return table


def main():
    parser = argparse.ArgumentParser(description="ECO instance changes")
    parser.add_argument("frozen_def")
    parser.add_argument("eco_def")
    parser.add_argument("replacements")
    parser.add_argument("--banned", help="banned cell list; every banned cell of the frozen DEF needs a row")
    args = parser.parse_args()

    try:
        table = read_replacements(args.replacements)
        banned = set(table)
        if args.banned:
            banned |= read_cell_list(args.banned)
        frozen = read_def(args.frozen_def)
        eco = read_def(args.eco_def)
    except (OSError, DefError) as error:
        fail(str(error))

    # Replacement cells must themselves be permitted
    bad_targets = sorted({cell for kind, cells in table.values() for cell in cells if cell in banned})
    if bad_targets:
        fail(f"the table replaces with banned cells: {' '.join(bad_targets[:5])}")

    frozen_logic = {name: item for name, item in frozen["components"].items() if is_logic(item["master"])}
    eco_logic = {name: item for name, item in eco["components"].items() if is_logic(item["master"])}
    base = len(frozen_logic)
    if not base:
        fail(f"no logic instances in {args.frozen_def}")
    uncovered = sorted({item["master"] for item in frozen_logic.values()
                        if item["master"] in banned and item["master"] not in table})
    if uncovered:
        fail(f"{len(uncovered)} banned cells of the frozen DEF have no table row, such as {' '.join(uncovered[:5])}")
    unplaced = sorted(name for name, item in eco_logic.items() if item["location"] is None)
    if unplaced:
        fail(f"{len(unplaced)} ECO logic instances are unplaced, such as {' '.join(unplaced[:3])}")

    # Classes
    counts = collections.Counter()
    moves = []
    swapped_moves = 0
    resized_examples = []
    frozen_scale = 1.0 / frozen["units"]
    eco_scale = 1.0 / eco["units"]
    for name, before in frozen_logic.items():
        after = eco_logic.get(name)
        if after is None:
            counts["removed"] += 1
            continue
        old, new = before["master"], after["master"]
        moved = (before["location"] is None or before["orient"] != after["orient"]
                 or before["location"][0] * frozen_scale != after["location"][0] * eco_scale
                 or before["location"][1] * frozen_scale != after["location"][1] * eco_scale)
        if old == new:
            counts["unchanged"] += 1
            if moved:
                if before["location"] is None:
                    moves.append(0.0)
                else:
                    moves.append(abs(before["location"][0] * frozen_scale - after["location"][0] * eco_scale)
                                 + abs(before["location"][1] * frozen_scale - after["location"][1] * eco_scale))
            continue
        # A swap must land on its row's first cell, so a replacement that repair
        # later upsized or gave another Vt counts as resized.
        row = table.get(old)
        if row and new == row[1][0]:
            counts["swapped " + row[0]] += 1
            swapped_moves += moved
            continue
        counts["resized"] += 1
        if len(resized_examples) < 3:
            resized_examples.append(f"{name} {old}->{new}")

    for name, item in eco_logic.items():
        if name in frozen_logic:
            continue
        if name.startswith(NETWORK_PREFIX):
            counts["added network"] += 1
        elif name.startswith(HOLD_PREFIX):
            counts["added hold"] += 1
        else:
            counts["added other"] += 1

    # Report
    swapped = sum(count for key, count in counts.items() if key.startswith("swapped"))
    added = counts["added network"] + counts["added hold"] + counts["added other"]
    print(f"frozen {args.frozen_def}: {base} logic instances; ECO {args.eco_def}: {len(eco_logic)}")
    print("Logic instances by class:")
    rows = [("unchanged", counts["unchanged"], f"{len(moves)} moved"),
            ("swapped", swapped, ", ".join(f"{key[8:]} {counts[key]}" for key in sorted(counts)
                                          if key.startswith("swapped ")) or "-"),
            ("resized", counts["resized"], "; ".join(resized_examples) or "-"),
            ("added", added, f"network {counts['added network']}, hold {counts['added hold']}, "
                             f"other {counts['added other']}"),
            ("removed", counts["removed"], "-")]
    for label, count, detail in rows:
        print(f"  {label:<10} {count:>8} {100.0 * count / base:7.2f} %  {detail}")
    if moves:
        print(f"  moved unchanged cells {len(moves)}: max {max(moves):.3f} um, mean {sum(moves) / len(moves):.3f} um"
              f" (Manhattan); swapped cells moved {swapped_moves}")
    else:
        print(f"  moved unchanged cells 0; swapped cells moved {swapped_moves}")
    if counts["unchanged"] + swapped + counts["resized"] + counts["removed"] != base:
        fail("classes do not add up to the frozen count")

    binding = 100.0 * (added + counts["resized"]) / base
    plain = 100.0 * (added - counts["added network"] + counts["resized"]) / base
    summary = (f"binding {binding:.2f}% (added and resized), {plain:.2f}% without the networks' second cells, "
               f"limit {LIMIT:.0f}%")
    if binding >= LIMIT:
        fail(summary)
    print(f"ECO CHANGES CHECK PASS {summary}")


if __name__ == "__main__":
    main()
