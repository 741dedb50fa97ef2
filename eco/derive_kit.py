#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# derive_kit.py   Banned cells and scaled wire RC of the kit update
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import gzip
import os
import re
import sys

CAPACITANCE_SCALE = 1.12
SCALED_METALS = set(range(1, 8))
TOLERANCE = 1e-9
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable")
CLOCK_GATE_ATTRIBUTE = "clock_gating_integrated_cell"
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
SEQUENTIAL_VT = "SLVT"
KIT_CORNERS = ("SS", "FF", "TT")
REFERENCE_CORNER = "SS"

BANNED_FILE = "banned_cells.txt"
WIRE_FILE = "setRC.tcl"
RULES_FILE = "rcx_patterns.rules"


class KitError(Exception):
    pass


# ---------------------------------------------------------------------------
# Views the flow reads
# ---------------------------------------------------------------------------
def flow_views(common_path, lib_dir, lef_dir):
    # Liberty files by Vt and corner, cell LEFs by flavor
    with open(common_path) as handle:
        text = handle.read()

    def find(pattern, what):
        match = re.search(pattern, text)
        if not match:
            raise KitError(f"{common_path}: {what} not found")
        return match.group(1)

    vts = find(r"foreach vt \{([^}]*)\}", "Vt list of read_corner_libraries").split()
    release_words = find(r"set releases\s*\{([^}]*)\}", "Liberty releases").split()
    if len(release_words) % 2:
        raise KitError(f"{common_path}: odd Liberty release list {release_words}")
    releases = dict(zip(release_words[0::2], release_words[1::2]))
    sequential_release = find(r"asap7sc7p5t_SEQ_\$\{vt\}_\$\{kit_corner\}_nldm_(\w+)\.lib\b",
                              "SEQ library release")
    flavors = find(r"foreach flavor \{([^}]*)\}", "cell LEF flavors").split()
    lef_release = find(r"asap7sc7p5t_28_\$\{flavor\}_1x_(\w+)\.lef", "cell LEF release")

    for vt in vts:
        if vt not in VT_SUFFIXES:
            raise KitError(f"{common_path}: unknown Vt {vt}")
    libraries = {}
    for vt in vts:
        for corner in KIT_CORNERS:
            files = [os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}.lib.gz")
                     for group, release in releases.items()]
            files.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_{sequential_release}.lib"))
            libraries[vt, corner] = files
    lefs = {flavor: os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_{lef_release}.lef")
            for flavor in flavors}
    return vts, libraries, lefs


# ---------------------------------------------------------------------------
# Liberty scan
# ---------------------------------------------------------------------------
# Strings and comments are blanked first, so nothing inside them is taken
# for a group. The scan then matches only braces, the cell and sequential
# group headers and the clock gate attribute, behind a lookahead on their
# first letters that keeps it fast on the large AO and OA libraries.
LIBERTY_QUOTED = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/', re.S)
LIBERTY_TOKEN = re.compile(
    r"(?=[{}cfls])(?:[{}]"
    r"|(cell|" + "|".join(SEQUENTIAL_GROUPS) + r")\s*\(([^)]*)\)\s*\{"
    r"|(" + CLOCK_GATE_ATTRIBUTE + r")\s*:)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1") as handle:
        return handle.read()


def scan_liberty(path):
    # Cell name to the sequential groups and attribute it holds
    if not os.path.isfile(path):
        raise KitError(f"Liberty file {path} is missing")
    text = LIBERTY_QUOTED.sub(lambda match: '""' if match.group(0)[0] == '"' else " ", read_text(path))
    cells = {}
    stack = []
    current = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        start = match.start()
        inside_word = start > 0 and (text[start - 1].isalnum() or text[start - 1] in "_.")
        group = match.group(1)
        if group and inside_word:
            stack.append("")
        elif group == "cell":
            if current is not None:
                raise KitError(f"{path}: cell group inside cell {current}")
            current = match.group(2).strip().strip('"')
            if current in cells:
                raise KitError(f"{path}: cell {current} is defined twice")
            cells[current] = set()
            stack.append("cell")
        elif group:
            if current is not None:
                cells[current].add(group)
            stack.append(group)
        elif match.group(3):
            if current is not None and not inside_word:
                cells[current].add(CLOCK_GATE_ATTRIBUTE)
        elif token == "{":
            stack.append("")
        else:
            if not stack:
                raise KitError(f"{path}: unbalanced braces")
            if stack.pop() == "cell":
                current = None
    if stack:
        raise KitError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise KitError(f"{path}: no cell found")
    return cells


def drive_size(cell, suffix):
    # INVxp33_ASAP7_75t_R is 0.33, ICGx6p67DC_ASAP7_75t_SL 6.67
    match = re.fullmatch(r"(\w+?)x(\d*)(?:p(\d+))?([A-Za-z]*)_ASAP7_75t_" + suffix, cell)
    if not match or not (match.group(2) or match.group(3)):
        raise KitError(f"cell {cell}: no drive strength in its name")
    return float(f"{match.group(2) or 0}.{match.group(3) or 0}")


def sequential_kind(kinds):
    if CLOCK_GATE_ATTRIBUTE in kinds:
        return "clock gates"
    if kinds & {"ff", "ff_bank"}:
        return "flip-flops"
    if kinds & {"latch", "latch_bank"}:
        return "latches"
    return "state tables"


def read_lef_macros(path):
    if not os.path.isfile(path):
        raise KitError(f"LEF file {path} is missing")
    with open(path) as handle:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))


def liberty_banned_cells(views, jobs):
    # Banned cell to its reasons, with counts for the log
    vts, libraries, lefs = views
    paths = [path for files in libraries.values() for path in files]
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        scans = dict(zip(paths, pool.map(scan_liberty, paths)))
    banned = {}
    groups = sorted({os.path.basename(path).split("_")[1] for path in paths})
    summary = [f"{len(paths)} Liberty files read: {' '.join(groups)} of {' '.join(vts)} at {' '.join(KIT_CORNERS)}"]
    liberty_names = set()
    for vt in vts:
        suffix = VT_SUFFIXES[vt]
        by_corner = {}
        for corner in KIT_CORNERS:
            cells = {}
            for path in libraries[vt, corner]:
                for name, kinds in scans[path].items():
                    if name in cells:
                        raise KitError(f"{vt} {corner}: cell {name} is in two libraries")
                    cells[name] = kinds
            by_corner[corner] = cells
        reference = by_corner[REFERENCE_CORNER]
        for corner in KIT_CORNERS:
            other = by_corner[corner]
            if set(other) != set(reference):
                only = sorted(set(other) ^ set(reference))
                raise KitError(f"{vt}: {corner} and {REFERENCE_CORNER} cell names differ, such as {only[:5]}")
            changed = [name for name in reference if other[name] != reference[name]]
            if changed:
                raise KitError(f"{vt}: {corner} and {REFERENCE_CORNER} differ on sequential cells {changed[:5]}")
        liberty_names |= set(reference)

        small = sorted(name for name in reference if drive_size(name, suffix) < 1)
        for name in small:
            banned.setdefault(name, []).append("below x1")
        summary.append(f"{vt} {len(reference)} cells, {len(small)} below x1")
        if vt == SEQUENTIAL_VT:
            kinds = {}
            for name in sorted(reference):
                if reference[name]:
                    banned.setdefault(name, []).append("sequential")
                    kinds.setdefault(sequential_kind(reference[name]), []).append(name)
            count = sum(len(names) for names in kinds.values())
            parts = ", ".join(f"{len(names)} {kind}" for kind, names in sorted(kinds.items()))
            summary.append(f"{vt} {count} sequential ({parts})")

    physical_only = set()
    for flavor, path in lefs.items():
        macros = read_lef_macros(path)
        physical_only |= {name for name in macros - liberty_names if name.endswith(f"_ASAP7_75t_{flavor}")}
        missing = sorted(name for name in banned
                         if name.endswith(f"_ASAP7_75t_{flavor}") and name not in macros)
        if missing:
            raise KitError(f"{path} lacks banned cells {missing[:5]}")
    summary.append(f"{len(physical_only)} LEF cells without Liberty, not banned: "
                   + " ".join(sorted({re.sub(r"_ASAP7_75t_\w+$", "", name) for name in physical_only})))
    return banned, summary, physical_only


def banned_text(banned):
    lines = ["# Generated by eco/derive_kit.py from the kit's Liberty: cells below x1",
             "# in every Vt and SLVT sequential cells, one name a line"]
    lines += sorted(banned)
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Wire RC for placement
# ---------------------------------------------------------------------------
def metal_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def wire_capacitance_positions(tokens):
    # Token indices to scale, and the layer or wire kind they belong to
    if not tokens or tokens[0] not in ("set_layer_rc", "set_wire_rc") or "-capacitance" not in tokens:
        return [], None
    options = tokens[1:]
    if "-via" in options:
        return [], None
    if "-layer" in options:
        metal = metal_number(options[options.index("-layer") + 1])
        label = f"M{metal}"
        if metal not in SCALED_METALS:
            return [], None
    elif tokens[0] == "set_wire_rc" and ("-signal" in options or "-clock" in options):
        label = "signal" if "-signal" in options else "clock"
    else:
        raise KitError(f"{WIRE_FILE}: unexpected line {' '.join(tokens)}")
    return [tokens.index("-capacitance") + 1], label


def wire_layout(lines):
    positions, labels = [], set()
    for line in lines:
        found, label = wire_capacitance_positions(line.split())
        positions.append(found)
        if label:
            labels.add(label)
    wanted = {f"M{metal}" for metal in SCALED_METALS} | {"signal", "clock"}
    if labels != wanted:
        raise KitError(f"{WIRE_FILE}: scaled values found for {sorted(labels)}, wanted {sorted(wanted)}")
    return positions


# ---------------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------------
# Each row of a DIST table holds the spacing, the coupling capacitance, the
# ground (fringe) capacitance and the resistance. A RESOVER row holds the
# resistance against two spacings, and its third column repeats a spacing
# on the last row, so none of its columns is a capacitance. "Metal N" is
# the Nth routing layer, MN.
RULES_HEADER = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*"
                          r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def rules_layout(lines):
    # Token indices to scale on each line
    positions = []
    metal = kind = None
    rows_left = None
    metals_seen = set()
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        found = []
        if rows_left is not None:
            if tokens == ["END", "DIST"]:
                if rows_left:
                    raise KitError(f"{RULES_FILE} line {number}: table ends {rows_left} rows short")
                rows_left = None
            elif len(tokens) == 4 and all(NUMBER.fullmatch(token) for token in tokens):
                if not rows_left:
                    raise KitError(f"{RULES_FILE} line {number}: more rows than the table's count")
                rows_left -= 1
                if metal in SCALED_METALS and kind != "RESOVER":
                    found = [1, 2]
                    metals_seen.add(metal)
            else:
                raise KitError(f"{RULES_FILE} line {number}: unparsed table row '{line.strip()}'")
        elif not tokens or RULES_HEADER.fullmatch(line.strip()):
            pass
        elif tokens[0] == "Metal" and len(tokens) >= 3 and tokens[1].isdigit():
            metal, kind = int(tokens[1]), tokens[2]
            if kind not in ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
                raise KitError(f"{RULES_FILE} line {number}: unknown table kind {kind}")
        elif tokens[:2] == ["DIST", "count"] and len(tokens) >= 5 and tokens[2].isdigit():
            rows_left = int(tokens[2])
        else:
            raise KitError(f"{RULES_FILE} line {number}: unparsed line '{line.strip()}'")
        positions.append(found)
    if rows_left is not None:
        raise KitError(f"{RULES_FILE}: last table is not closed")
    if metals_seen != SCALED_METALS:
        raise KitError(f"{RULES_FILE}: capacitance tables found for metals {sorted(metals_seen)}")
    return positions


# ---------------------------------------------------------------------------
# Scaling and its check
# ---------------------------------------------------------------------------
def scale_lines(lines, positions):
    scaled = []
    for line, found in zip(lines, positions):
        if found:
            pieces = re.split(r"(\s+)", line)
            words = [index for index, piece in enumerate(pieces) if piece and not piece.isspace()]
            for position in found:
                value = float(pieces[words[position]]) * CAPACITANCE_SCALE
                pieces[words[position]] = f"{value:.12g}"
            line = "".join(pieces)
        scaled.append(line)
    return scaled


def compare_scaled(name, installed, derived, positions):
    if len(installed) != len(derived):
        return [f"{name}: {len(derived)} lines, the installed file has {len(installed)}"], 0
    failures = []
    misses = changes = scaled = 0
    for number, (old, new, found) in enumerate(zip(installed, derived, positions), 1):
        old_tokens, new_tokens = old.split(), new.split()
        if len(old_tokens) != len(new_tokens):
            failures.append(f"{name} line {number}: {len(new_tokens)} fields, installed {len(old_tokens)}")
            continue
        for index, (before, after) in enumerate(zip(old_tokens, new_tokens)):
            if index in found:
                scaled += 1
                wanted = float(before) * CAPACITANCE_SCALE
                try:
                    value = float(after)
                except ValueError:
                    value = None
                if value is None or abs(value - wanted) > TOLERANCE * abs(wanted):
                    misses += 1
                    if misses <= 3:
                        failures.append(f"{name} line {number}: capacitance {after} is not "
                                        f"{CAPACITANCE_SCALE} x {before}")
            elif before != after:
                changes += 1
                if changes <= 3:
                    failures.append(f"{name} line {number}: field {index + 1} '{after}' differs from "
                                    f"installed '{before}'")
    if misses:
        failures.append(f"{name}: {misses} of {scaled} capacitances of M1 to M7 are not "
                        f"{CAPACITANCE_SCALE} times the installed value")
    if changes:
        failures.append(f"{name}: fields that must stay as installed differ in {changes} places")
    return failures, scaled


def read_lines(path):
    if not os.path.isfile(path):
        raise KitError(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def check_banned(path, banned, physical_only):
    failures = []
    lines = read_lines(path)
    if not lines or not lines[0].startswith("#"):
        failures.append(f"{BANNED_FILE}: no '#' header")
    names = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    if names != sorted(set(names)):
        failures.append(f"{BANNED_FILE}: names are not sorted and unique")
    listed = set(names)
    for name in sorted(set(banned) - listed):
        failures.append(f"{BANNED_FILE}: missing {name} ({', '.join(banned[name])})")
    for name in sorted(listed - set(banned)):
        failures.append(f"{BANNED_FILE}: extra {name}")
    for name in sorted(listed):
        if PHYSICAL_ONLY.match(name) or name in physical_only:
            failures.append(f"{BANNED_FILE}: lists physical-only cell {name}")
    return failures, len(listed)


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
def installed_files(arguments):
    wire = read_lines(os.path.join(arguments.platform, WIRE_FILE))
    rules = read_lines(os.path.join(arguments.platform, RULES_FILE))
    return wire, wire_layout(wire), rules, rules_layout(rules)


def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                print(f"kept    {path}")
                return
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)
    print(f"written {path}")


def derive(arguments, views):
    wire, wire_positions, rules, rules_positions = installed_files(arguments)
    banned, summary, _ = liberty_banned_cells(views, arguments.jobs)
    for line in summary:
        print(f"kit: {line}")
    os.makedirs(arguments.kit_dir, exist_ok=True)
    write_if_changed(os.path.join(arguments.kit_dir, BANNED_FILE), banned_text(banned))
    write_if_changed(os.path.join(arguments.kit_dir, WIRE_FILE),
                     "\n".join(scale_lines(wire, wire_positions)) + "\n")
    write_if_changed(os.path.join(arguments.kit_dir, RULES_FILE),
                     "\n".join(scale_lines(rules, rules_positions)) + "\n")
    return 0


def check(arguments, views):
    wire, wire_positions, rules, rules_positions = installed_files(arguments)
    banned, summary, physical_only = liberty_banned_cells(views, arguments.jobs)
    for line in summary:
        print(f"kit: {line}")
    failures = []
    results = []
    for name, installed, positions in ((WIRE_FILE, wire, wire_positions),
                                       (RULES_FILE, rules, rules_positions)):
        try:
            derived = read_lines(os.path.join(arguments.kit_dir, name))
        except KitError as error:
            failures.append(str(error))
            continue
        found, scaled = compare_scaled(name, installed, derived, positions)
        failures += found
        results.append(f"{name} {scaled} capacitances scaled")
    try:
        found, count = check_banned(os.path.join(arguments.kit_dir, BANNED_FILE), banned, physical_only)
        failures += found
        results.insert(0, f"{BANNED_FILE} {count} cells")
    except KitError as error:
        failures.append(str(error))
    for failure in failures:
        print(f"KIT CHECK FAIL {failure}")
    if failures:
        return 1
    print(f"KIT CHECK PASS {arguments.kit_dir}: {', '.join(results)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Derive or check the kit update files.")
    parser.add_argument("command", choices=("derive", "check"))
    parser.add_argument("kit_dir")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--lib-dir", default=os.environ.get("LIB_DIR"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--flow-common",
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common.tcl"))
    arguments = parser.parse_args()
    try:
        if not arguments.platform or not arguments.lib_dir:
            raise KitError("the platform and Liberty folders are not given (PLATFORM_DIR, LIB_DIR)")
        views = flow_views(arguments.flow_common, arguments.lib_dir, os.path.join(arguments.platform, "lef"))
        if arguments.command == "derive":
            return derive(arguments, views)
        return check(arguments, views)
    except (KitError, OSError) as error:
        print(f"KIT {arguments.command.upper()} FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
