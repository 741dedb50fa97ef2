#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_macros.py   Macros, die, rows and pins kept by the ECO
# ---------------------------------------------------------------------------
import sys

from eco_def import DefError, read_def, split_cell


def fail(reason):
    print(f"ECO MACROS CHECK FAIL {reason}")
    sys.exit(1)


def macros(design):
    return {name: item for name, item in design["components"].items() if not split_cell(item["master"])
            and not item["master"].startswith(("FILLER", "TAPCELL", "DECAP"))}


def compare(label, before, after, describe):
    """Differences of two dicts keyed by name, as report lines."""
    lines = []
    for name in sorted(before.keys() - after.keys()):
        lines.append(f"{label} {name} missing from the ECO")
    for name in sorted(after.keys() - before.keys()):
        lines.append(f"{label} {name} new in the ECO")
    for name in sorted(before.keys() & after.keys()):
        for field, old, new in describe(before[name], after[name]):
            lines.append(f"{label} {name} {field}: {old} -> {new}")
    return lines


def macro_fields(old, new):
    for field in ("master", "status", "location", "orient", "halo"):
        if old[field] != new[field]:
            yield field, old[field], new[field]


def pin_fields(old, new):
    if old["attributes"] != new["attributes"]:
        yield "attributes", old["attributes"], new["attributes"]
    if len(old["ports"]) != len(new["ports"]):
        yield "ports", len(old["ports"]), len(new["ports"])
        return
    for number, (before, after) in enumerate(zip(old["ports"], new["ports"])):
        layers = [shape[1] if shape[0] == "LAYER" else shape[0] for shape in before["shapes"]]
        new_layers = [shape[1] if shape[0] == "LAYER" else shape[0] for shape in after["shapes"]]
        if layers != new_layers:
            yield f"port {number} layers", layers, new_layers
        elif before["shapes"] != after["shapes"]:
            yield f"port {number} shapes", before["shapes"], after["shapes"]
        if before["placement"] != after["placement"]:
            yield f"port {number} placement", before["placement"], after["placement"]


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_macros.py FROZEN_DEF ECO_DEF")
    try:
        frozen, eco = (read_def(path, ("COMPONENTS", "PINS")) for path in sys.argv[1:])
    except (OSError, DefError) as error:
        fail(str(error))

    frozen_macros = macros(frozen)
    if not frozen_macros:
        fail(f"no macros in {sys.argv[1]}")
    if not frozen["rows"] or not frozen["pins"]:
        fail(f"no rows or no pins in {sys.argv[1]}")

    problems = []
    if frozen["units"] != eco["units"]:
        problems.append(f"units {frozen['units']} -> {eco['units']}")
    if frozen["diearea"] != eco["diearea"]:
        problems.append(f"die area {frozen['diearea']} -> {eco['diearea']}")
    rows_before = {row[0]: row for row in frozen["rows"]}
    rows_after = {row[0]: row for row in eco["rows"]}
    if len(rows_before) != len(frozen["rows"]) or len(rows_after) != len(eco["rows"]):
        problems.append("row names repeat")
    problems += compare("row", rows_before, rows_after,
                        lambda old, new: [("definition", " ".join(old[1:]), " ".join(new[1:]))] if old != new else [])
    problems += compare("macro", frozen_macros, macros(eco), macro_fields)
    problems += compare("pin", frozen["pins"], eco["pins"], pin_fields)

    print(f"{sys.argv[2]} against {sys.argv[1]}: {len(frozen_macros)} macros, {len(frozen['rows'])} rows, "
          f"{len(frozen['pins'])} pins, die {frozen['diearea']}")
    if problems:
        for line in problems[:20]:
            print(f"  {line[:200]}")
        if len(problems) > 20:
            print(f"  ... {len(problems) - 20} more")
        fail(f"{len(problems)} differences")
    print(f"ECO MACROS CHECK PASS macros, die area, rows and pins as frozen")


if __name__ == "__main__":
    main()
