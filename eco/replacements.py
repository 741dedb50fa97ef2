#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# replacements.py   Replacement of each banned cell by permitted cells
# ---------------------------------------------------------------------------
"""Writes the replacement table of the kit update.

Usage: replacements.py LIB_DIR BANNED_LIST TABLE

Each banned cell gets one row, tab-separated:
  size     the smallest permitted size of the same function and Vt
  lvt      the same sequential cell in LVT
  network  permitted cells with the same function, the output cell last
  hold     the permitted buffer that replaces a hold buffer, once or more
A network row holds, after its cells, one field for each cell giving its
pin connections and its output (A1=A1,B=n0>Y), where a pin takes an input
of the banned cell by name or an earlier cell's output n0, n1 and so on,
and the output is internal (nK) or an output pin of the banned cell. Every
network is proved equal to the banned cell's Liberty function over all
input values before the table is written.
"""
import gzip
import itertools
import os
import re
import sys

GROUPS = {"INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SIZE = re.compile(r"^(?P<function>.+?)(?P<size>xp\d+|x\d+(?:p\d+)?(?:DC|f)?)_ASAP7_75t_(?P<flavor>R|L|SL)$")

# ---------------------------------------------------------------------------
# Networks for functions without a permitted size
# ---------------------------------------------------------------------------
# Cells by function and size; the Vt of the banned cell is appended. Pins
# map to the banned cell's inputs or to an earlier cell's output (n0, n1).
# Where a permitted cell has one input more than needed, the last input is
# repeated, since that costs one cell less than a two-level network.
NETWORKS = {
    "A2O1A1I":   [("AO21x1", "A1=A1 A2=A2 B=B"), ("NAND2x1", "A=n0 B=C")],
    "A2O1A1O1I": [("AO21x1", "A1=A1 A2=A2 B=B"), ("AOI21x1", "A1=n0 A2=C B=D")],
    "AOI222":    [("AO222x2", "A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2"), ("INVx1", "A=n0")],
    "AOI31":     [("AO31x2", "A1=A1 A2=A2 A3=A3 B=B"), ("INVx1", "A=n0")],
    "AOI311":    [("AO31x2", "A1=A1 A2=A2 A3=A3 B=B"), ("NOR2x1", "A=n0 B=C")],
    "AOI32":     [("AO32x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2"), ("INVx1", "A=n0")],
    "AOI321":    [("AO32x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2"), ("NOR2x1", "A=n0 B=C")],
    "AOI322":    [("AO322x2", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 C1=C1 C2=C2"), ("INVx1", "A=n0")],
    "AOI33":     [("AO33x2", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3"), ("INVx1", "A=n0")],
    "AOI331":    [("AO331x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C=C1"), ("INVx1", "A=n0")],
    "AOI332":    [("AO332x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2"), ("INVx1", "A=n0")],
    "AOI333":    [("AO333x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3"), ("INVx1", "A=n0")],
    "MAJI":      [("MAJx2", "A=A B=B C=C"), ("INVx1", "A=n0")],
    "NAND4":     [("AND4x1", "A=A B=B C=C D=D"), ("INVx1", "A=n0")],
    "NAND5":     [("AND5x1", "A=A B=B C=C D=D E=E"), ("INVx1", "A=n0")],
    "NOR4":      [("OR4x1", "A=A B=B C=C D=D"), ("INVx1", "A=n0")],
    "NOR5":      [("OR5x1", "A=A B=B C=C D=D E=E"), ("INVx1", "A=n0")],
    "O2A1O1I":   [("OA21x2", "A1=A1 A2=A2 B=B"), ("NOR2x1", "A=n0 B=C")],
    "OAI211":    [("OA211x2", "A1=A1 A2=A2 B=B C=C"), ("INVx1", "A=n0")],
    "OAI221":    [("OA221x2", "A1=A1 A2=A2 B1=B1 B2=B2 C=C"), ("INVx1", "A=n0")],
    "OAI222":    [("OA222x2", "A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2"), ("INVx1", "A=n0")],
    "OAI31":     [("OA31x2", "A1=A1 A2=A2 A3=A3 B1=B"), ("INVx1", "A=n0")],
    "OAI311":    [("OA31x2", "A1=A1 A2=A2 A3=A3 B1=B1"), ("NAND2x1", "A=n0 B=C1")],
    "OAI32":     [("OR3x1", "A=A1 B=A2 C=A3"), ("OAI21x1", "A1=B1 A2=B2 B=n0")],
    "OAI321":    [("OA331x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B2 C1=C"), ("INVx1", "A=n0")],
    "OAI322":    [("OA332x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B2 C1=C1 C2=C2"), ("INVx1", "A=n0")],
    "OAI33":     [("OA33x2", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3"), ("INVx1", "A=n0")],
    "OAI331":    [("OA331x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1"), ("INVx1", "A=n0")],
    "OAI332":    [("OA332x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2"), ("INVx1", "A=n0")],
    "OAI333":    [("OA333x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3"), ("INVx1", "A=n0")],
}

# The half adder has two outputs, each from a cell of its own
HALF_ADDER = [("NAND2x1", "A=A B=B", "CON"), ("XNOR2x1", "A=A B=B", "SN")]

HOLD_BUFFER = "BUFx2"

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def read_libraries(lib_dir):
    """Cells of the R, L and SL libraries at SS: pins, directions, functions, area."""
    files = []
    for vt in FLAVORS.values():
        for group, release in GROUPS.items():
            files.append(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_{release}.lib.gz")
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
            cells[match.group(1)] = {"pins": pins, "area": float(area.group(1)) if area else 0.0}
    return cells

def evaluate(expression, values):
    """Value of a Liberty function for a dict of input values."""
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))

def outputs(cell):
    return {name: function for name, (direction, function) in cell["pins"].items()
            if direction == "output"}

def inputs(cell):
    return sorted(name for name, (direction, _) in cell["pins"].items() if direction == "input")

# ---------------------------------------------------------------------------
# Proof of a network
# ---------------------------------------------------------------------------
def simulate(cells, network, values):
    nets = dict(values)
    for master, pins, out in network:
        pin_values = {}
        for pair in pins.split():
            pin, source = pair.split("=")
            pin_values[pin] = nets[source]
        (function,) = outputs(cells[master]).values()
        nets[out] = evaluate(function, pin_values)
    return nets

def prove(cells, banned, network):
    cell = cells[banned]
    names = inputs(cell)
    for pattern in itertools.product([False, True], repeat=len(names)):
        values = dict(zip(names, pattern))
        try:
            nets = simulate(cells, network, values)
        except (KeyError, NameError) as error:
            raise SystemExit(f"network for {banned} names an unknown pin or net: {error}")
        for out_name, function in outputs(cell).items():
            if nets.get(out_name) != evaluate(function, values):
                raise SystemExit(f"network for {banned} differs at {out_name} for {values}")

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def main():
    lib_dir, banned_list, table_path = sys.argv[1:4]
    cells = read_libraries(lib_dir)
    with open(banned_list) as handle:
        banned = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    banned_set = set(banned)
    sizes = {}
    for name in cells:
        match = SIZE.match(name)
        if match:
            sizes.setdefault((match["function"], match["flavor"]), []).append(name)

    def permitted_size(function, flavor):
        found = [name for name in sizes.get((function, flavor), []) if name not in banned_set]
        return min(found, key=lambda name: (cells[name]["area"], name)) if found else None

    rows = []
    for name in banned:
        match = SIZE.match(name)
        if not match or name not in cells:
            raise SystemExit(f"banned cell {name} is not in the libraries")
        function, flavor = match["function"], match["flavor"]
        suffix = f"_ASAP7_75t_{flavor}"
        lvt = f"{function}{match['size']}_ASAP7_75t_L"
        if flavor == "SL" and not match["size"].startswith("xp"):
            if lvt not in cells:
                raise SystemExit(f"{name} has no LVT twin")
            rows.append([name, "lvt", lvt])
        elif permitted_size(function, flavor):
            rows.append([name, "size", permitted_size(function, flavor)])
        elif function.startswith("HB"):
            rows.append([name, "hold", HOLD_BUFFER + suffix])
        elif function == "HA" or function in NETWORKS:
            if function == "HA":
                network = [(master + suffix, pins, out) for master, pins, out in HALF_ADDER]
            else:
                (output,) = outputs(cells[name])
                steps = NETWORKS[function]
                network = [(master + suffix, pins, f"n{index}" if index < len(steps) - 1 else output)
                           for index, (master, pins) in enumerate(steps)]
            for master, _, _ in network:
                if master not in cells or master in banned_set:
                    raise SystemExit(f"network cell {master} for {name} is not permitted")
            prove(cells, name, network)
            rows.append([name, "network"] + [master for master, _, _ in network]
                        + [pins.replace(" ", ",") + ">" + out for _, pins, out in network])
        else:
            raise SystemExit(f"no replacement for {name}")

    text = "# Generated by eco/replacements.py from the installed Liberty; do not edit\n"
    text += "".join("\t".join(row) + "\n" for row in rows)
    if not os.path.exists(table_path) or open(table_path).read() != text:
        with open(table_path, "w") as handle:
            handle.write(text)
    kinds = {}
    for row in rows:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    print("replacements: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

if __name__ == "__main__":
    main()
