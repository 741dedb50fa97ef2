# ---------------------------------------------------------------------------
# check_views.py   Hand-off views read back and compared
# ---------------------------------------------------------------------------
"""Usage: check_views.py --views DIR --signoff DIR --level-netlist V --level-gds GDS
                      [--lef LEF] [--lib-dir DIR] [--endpoints-dir DIR] [--config TOML]
                      [--report FILE]

Exit 0 when every item passes, 1 when one fails, 2 when the check cannot run.
"""
import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib

import numpy

CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "hclk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"
PORT_LOAD_FF = 4.0

results = []
skipped = []


def item(name, passed, text):
    results.append((name, passed, text))


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def bits(name, high, low):
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def read_lef(path):
    pins, obstructions, size = {}, {}, None
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            name = words[1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
            index += 1
            while lines[index].split()[:2] != ["END", name]:
                field = lines[index].split()
                if field[:1] == ["DIRECTION"]:
                    pin["direction"] = field[1].lower()
                elif field[:1] == ["USE"]:
                    pin["use"] = field[1]
                elif field[:1] == ["LAYER"]:
                    layer = field[1]
                elif field[:1] == ["RECT"]:
                    pin["shapes"].append((layer, tuple(round(float(v), 3) for v in field[1:5])))
                index += 1
            if name in pins:
                raise RuntimeError(f"{path}: pin {name} twice")
            pins[name] = pin
        elif words[:1] == ["OBS"]:
            layer = None
            index += 1
            while lines[index].strip() != "END":
                field = lines[index].split()
                if field[:1] == ["LAYER"]:
                    layer = field[1]
                elif field[:1] == ["RECT"]:
                    obstructions.setdefault(layer, []).append(tuple(float(v) for v in field[1:5]))
                index += 1
        index += 1
    if size is None or not pins:
        raise RuntimeError(f"{path}: no SIZE or no pins")
    return pins, obstructions, size


def read_verilog_ports(path):
    """Ports of module pri with their directions, bit by bit."""
    ports = {}
    with open(path) as handle:
        text = handle.read(2_000_000)
    start = text.find("module pri ")
    declarations = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
    for match in declarations.finditer(text, max(start, 0)):
        direction, high, low, name = match.groups()
        names = [name] if high is None else bits(name, int(high), int(low))
        for bit in names:
            ports[bit] = direction
    if start < 0 or not ports:
        raise RuntimeError(f"{path}: no ports of module pri")
    return ports


def read_rtl_ports(design_file):
    """Ports of the RTL top, from Yosys's read_slang and portlist."""
    design = json.load(open(design_file))
    lib_dir = os.environ.get("LIB_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    models = [f"{lib_dir}/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"] + \
             [f"{lib_dir}/{name}.lib" for name in design.get("macros", [])]
    script = f"read_liberty -lib {' '.join(models)}; " \
             f"read_slang --ignore-assertions --top {design['top']} {' '.join(design['files'])}; " \
             f"portlist {design['top']}"
    environment = dict(os.environ, TMPDIR="/tmp")
    run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, env=environment)
    if run.returncode:
        raise RuntimeError("yosys could not read the RTL:\n" + run.stdout[-2000:] + run.stderr[-2000:])
    ports = {}
    for match in re.finditer(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", run.stdout, re.M):
        direction, high, low, name = match.groups()
        high, low = int(high), int(low)
        names = [name] if high == low == 0 else bits(name, high, low)
        for bit in names:
            ports[bit] = direction
    if not ports:
        raise RuntimeError("yosys listed no port of the RTL top")
    return ports


# Liberty: a small reader for the groups that write_timing_model writes
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    text = text.replace("\\\n", " ")
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise RuntimeError(f"Liberty: cannot read at {text[position:position + 60]!r}")
            return
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        yield string[1:-1] if string else (punctuation or word)


def parse_group(stream):
    """After '{': returns (attributes, groups) until the matching '}'."""
    attributes, groups = {}, []
    for token in stream:
        if token == "}":
            return attributes, groups
        name = token
        following = next(stream)
        if following == ":":
            values = []
            for value in stream:
                if value == ";":
                    break
                values.append(value)
            attributes[name] = " ".join(values)
        elif following == "(":
            arguments = []
            for value in stream:
                if value == ")":
                    break
                if value != ",":
                    arguments.append(value)
            after = next(stream)
            if after == "{":
                inner_attributes, inner_groups = parse_group(stream)
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif after == ";":
                attributes.setdefault(name, []).append(arguments)
            else:
                raise RuntimeError(f"Liberty: unexpected {after!r} after {name}")
        else:
            raise RuntimeError(f"Liberty: unexpected {following!r} after {name}")
    raise RuntimeError("Liberty: the file ends inside a group")


def read_liberty(path):
    stream = tokens(open(path).read())
    kind = next(stream)
    if kind != "library":
        raise RuntimeError(f"{path}: not a library")
    next(stream), next(stream), next(stream)
    if next(stream) != "{":
        raise RuntimeError(f"{path}: no library group")
    attributes, groups = parse_group(stream)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise RuntimeError(f"{path}: {len(cells)} cells")
    pins = {}

    def add_pin(name, pin_attributes, pin_groups, inherited):
        direction = pin_attributes.get("direction", inherited.get("direction"))
        capacitance = float(pin_attributes.get("capacitance", inherited.get("capacitance", 0)))
        arcs = [(group[2].get("related_pin"), group[2].get("timing_type", "combinational"), group)
                for group in pin_groups if group[0] == "timing"]
        pins[name] = {"direction": direction, "capacitance": capacitance, "arcs": arcs}

    for name, arguments, pin_attributes, pin_groups in cells[0][3]:
        if name == "pin":
            add_pin(arguments[0], pin_attributes, pin_groups, {})
        elif name == "bus":
            members = [group for group in pin_groups if group[0] == "pin"]
            for _, member_arguments, member_attributes, member_groups in members:
                add_pin(member_arguments[0], member_attributes, member_groups, pin_attributes)
            bus_arcs = [group for group in pin_groups if group[0] == "timing"]
            if bus_arcs:
                raise RuntimeError(f"{path}: timing on bus {arguments[0]} itself is not read")
    return attributes, pins


def table_values(group, kind):
    """The values of a timing group's table (scalar or by load)."""
    for name, arguments, attributes, _ in group[3]:
        if name == kind:
            values = [float(v) for v in " ".join(x for v in attributes["values"] for x in v).replace(",", " ").split()]
            index = attributes.get("index_1")
            axis = [float(v) for v in " ".join(x for v in index for x in v).replace(",", " ").split()] if index else []
            return axis, values
    return None


def at_load(axis, values, load):
    if not axis:
        return values[0]
    if load <= axis[0]:
        low, high = 0, 1
    elif load >= axis[-1]:
        low, high = len(axis) - 2, len(axis) - 1
    else:
        high = next(index for index, value in enumerate(axis) if value >= load)
        low = high - 1
    share = (load - axis[low]) / (axis[high] - axis[low])
    return values[low] + share * (values[high] - values[low])


def read_signoff(folder, corner):
    """Sign-off's functional-mode port paths at one corner, in ps."""
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    data = {"clock": {}, "source": {}, "uncertainty": {}, "input_delay": {}, "output_delay": {}, "load": {},
            "input_slack": {}, "output_slack": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                data["clock"][fields[1]] = float(fields[2]) * 1000
                data["source"][fields[1]] = [name for name in fields[4:] if name]
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                data["uncertainty"][(fields[4], fields[2][1:])] = float(fields[3]) * 1000
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                words = fields[2:]
                value = float(words[0]) * 1000
                sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
                clock = words[words.index("-clock") + 1].split(":", 1)[1]
                referenced = "-reference_pin" in words
                port = words[-1].split(":", 1)[1]
                table = data["input_delay" if fields[1] == "set_input_delay" else "output_delay"]
                for side in sides:
                    table.setdefault(port, {})[side] = (clock, value, referenced)
            elif kind == "sdc" and fields[1] == "set_load" and fields[2] == "-pin_load":
                data["load"][fields[-1].split(":", 1)[1]] = float(fields[3])
            elif kind == "slack":
                check, slack, end, start = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
                if check in ("setup", "hold") and "/" not in start:
                    slacks = data["input_slack"].setdefault(start, {})
                    slacks[check] = min(slack, slacks.get(check, slack))
                elif check in ("output setup", "output hold") and "/" not in end:
                    slacks = data["output_slack"].setdefault(end, {})
                    slacks[check.split()[1]] = min(slack, slacks.get(check.split()[1], slack))
    if not data["clock"] or not data["input_slack"] or not data["output_slack"] or not data["load"]:
        raise RuntimeError(f"{path}: no clocks, port slacks or output loads")
    return data


# Sign-off's path reports: the clock ports' driver delays
REPORT_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([v^]) (\S+)(?: \((.*)\))?\s*$")
CLOCK_EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)\s*$")


def clock_drivers(folder, corner, signoff):
    """Each clock port's driver delay in ps as sign-off's reports give it, early from the launching
    clock of a setup path and the capturing clock of a hold path, late the other way round."""
    ports = {port: clock for clock, sources in signoff["source"].items() for port in sources}
    drivers = {clock: {"early": [], "late": []} for clock in signoff["clock"]}
    unit = None
    for report, sides in (("setup", ("late", "early")), ("hold", ("early", "late"))):
        text = open(os.path.join(folder, "timing", "func", corner, f"{report}.rpt")).read()
        for block in text.split("\nStartpoint: ")[1:]:
            halves = block.split("data arrival time", 1)
            for half, side in zip(halves if len(halves) == 2 else [], sides):
                edge = None
                for line in half.split("\n"):
                    match = CLOCK_EDGE.match(line)
                    if match:
                        edge = (float(match.group(2)), match.group(3))
                        period = signoff["clock"].get(edge[1])
                        if unit is None and report == "setup" and side == "early" and period:
                            unit = next((scale for scale in (1000.0, 1.0) if abs(edge[0] * scale - period) < 0.01),
                                        None)
                        continue
                    match = REPORT_LINE.match(line)
                    if match and edge and match.group(4) == "in" and ports.get(match.group(3)) == edge[1]:
                        values = [float(value) for value in match.group(1).split()]
                        if len(values) >= 2:
                            drivers[edge[1]][side].append(values[-2])
    if unit is None:
        raise RuntimeError(f"sign-off's setup report at {corner} has no capture edge that tells its time unit")
    for clock, sides in drivers.items():
        if not sides["early"] or not sides["late"]:
            raise RuntimeError(f"sign-off's path reports at {corner} show no driver delay of {clock}")
    return {clock: {"early": min(sides["early"]) * unit, "late": max(sides["late"]) * unit}
            for clock, sides in drivers.items()}


def gds_same_but_dates(first, second):
    """True when two streams differ only in the dates of BGNLIB and BGNSTR."""
    a = numpy.fromfile(first, dtype=numpy.uint8)
    b = numpy.fromfile(second, dtype=numpy.uint8)
    if a.size != b.size:
        return False, "sizes differ"
    offsets = numpy.nonzero(a != b)[0]
    if not offsets.size:
        return True, "identical"
    headers = (b"\x00\x1c\x01\x02", b"\x00\x1c\x05\x02")
    for offset in offsets:
        start = max(0, int(offset) - 27)
        window = a[start:int(offset)].tobytes()
        if not any(window.rfind(header) >= 0 and start + window.rfind(header) + 4 <= offset
                   for header in headers):
            return False, f"byte {int(offset)} differs outside a date"
    return True, f"{offsets.size} bytes differ, all in BGNLIB and BGNSTR dates"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def check_ports(rtl, netlist, physical, lef_pins, libraries):
    signal_lef = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in SUPPLIES.values()}
    views = {"lef": signal_lef, "netlist": netlist,
             "physical_netlist": {k: v for k, v in physical.items() if k not in SUPPLIES}}
    for corner, (_, pins) in libraries.items():
        views[f"liberty_{corner}"] = {name: pin["direction"] for name, pin in pins.items()}
    for name, ports in views.items():
        missing = sorted(set(rtl) - set(ports))
        extra = sorted(set(ports) - set(rtl))
        turned = sorted(port for port in set(rtl) & set(ports) if rtl[port] != ports[port])
        text = f"{len(ports)} ports against the RTL's {len(rtl)}"
        if missing or extra or turned:
            text += f"; missing {missing[:5]}{'...' if len(missing) > 5 else ''}" \
                    f" extra {extra[:5]}{'...' if len(extra) > 5 else ''} direction {turned[:5]}"
        item(f"ports/{name}", not (missing or extra or turned), text)


def check_lef(lef_pins, obstructions, size, pin_file):
    outline, shapes = {}, {}
    with open(pin_file) as handle:
        for line in handle:
            if line.startswith("# die "):
                outline = [float(v) for v in line.split()[2:]]
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 10 and fields[0] != "edge":
                shapes.setdefault(fields[2], []).append((fields[3], tuple(round(float(v), 3) for v in fields[6:10])))
    item("lef/outline", size == (outline[2], outline[3]),
         f"SIZE {size[0]} by {size[1]} against the database's die {outline[2]} by {outline[3]}")

    differ = sorted(name for name in set(lef_pins) | set(shapes)
                    if sorted(lef_pins.get(name, {}).get("shapes", [])) != sorted(shapes.get(name, [])))
    item("lef/pin_shapes", not differ,
         f"{len(lef_pins)} pins with the database's layer and rectangles"
         + (f"; {len(differ)} differ, such as {differ[:5]}" if differ else ""))

    supplies_ok, text = True, []
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        count = len(pin["shapes"]) if pin else 0
        wanted = len(shapes.get(name, []))
        good = pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER] and count == wanted and count > 0
        supplies_ok &= good
        text.append(f"{name} {pin['use'] if pin else 'missing'} {count} of {wanted} straps on {' '.join(layers) or 'nothing'}")
    item("lef/supplies", supplies_ok, ", ".join(text))

    whole = (0.0, 0.0, size[0], size[1])
    blocked = [layer for layer in OBSTRUCTED if whole in [tuple(r) for r in obstructions.get(layer, [])]]
    item("lef/obstructions", blocked == OBSTRUCTED,
         f"whole-outline blockages on {' '.join(blocked) or 'no layer'}; other layers {sorted(set(obstructions) - set(OBSTRUCTED))}")


def load_config(config_file):
    """The configuration with its included files, whose tables add up."""
    config = tomllib.load(open(config_file, "rb"))
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        for key, value in load_config(path).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            else:
                config.setdefault(key, value)
    return config


def allowed_ports(config_file):
    config = load_config(config_file)
    exempt = {}
    if not config.get("allow"):
        raise RuntimeError(f"{config_file} and its includes have no [[allow]] entry")
    for entry in config.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            for name in entry["names"]:
                exempt[name] = entry["what"]
    for entry in config.get("inserted", []):
        for name in entry.get("hold", {}):
            exempt[name] = "held by the mode"
    return exempt


def check_arcs(libraries, rtl, exempt):
    for corner, (_, pins) in libraries.items():
        related = {arc[0] for pin in pins.values() for arc in pin["arcs"]}
        lacking, exempted = [], []
        for port, direction in rtl.items():
            has_arc = bool(pins.get(port, {}).get("arcs")) or port in related
            if has_arc:
                continue
            (exempted if port in exempt else lacking).append(port)
        kinds = {}
        for port in exempted:
            kinds[exempt[port]] = kinds.get(exempt[port], 0) + 1
        item(f"arcs/{corner}", not lacking,
             f"{len(rtl) - len(lacking) - len(exempted)} ports with arcs, {len(exempted)} exempt without "
             f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})"
             + (f"; {len(lacking)} switching ports without arcs, such as {lacking[:5]}" if lacking else ""))


def bounded_ports(sdc_file):
    """Ports that a set_max_delay bounds instead of a clock's period."""
    text = open(sdc_file).read().replace("\\\n", " ")
    ports = set()
    for line in text.split("\n"):
        if line.startswith("set_max_delay"):
            for match in re.finditer(r"-from \[get_ports \{([^}]*)\}\]", line):
                ports.update(match.group(1).split())
    return ports


def signoff_missing(folder):
    """Why the sign-off folder cannot serve the comparisons, or None."""
    wanted = [os.path.join(folder, "report.json")] + \
             [os.path.join(folder, "timing", mode, corner, "sta.tsv") for mode in ("func", "shift") for corner in CORNERS] + \
             [os.path.join(folder, "timing", "func", corner, name) for corner in CORNERS
              for name in ("setup.rpt", "hold.rpt", "sta.tcl")] + \
             [os.path.join(folder, "parasitics", f"{corner}.spef") for corner in CORNERS]
    absent = [path for path in wanted if not os.path.exists(path)]
    if absent:
        return f"no sign-off of this level ({len(absent)} of its files missing, such as {absent[0]})"
    return None


def not_run(names, reason):
    for name in names:
        item(name, False, f"not run: {reason}")
        skipped.append(name)


# Port times of the models against sign-off's own. Sign-off's figure for
# a port is its worst slack in sign-off's table, turned into a time at the
# block's pins: the data's arrival past the port's driving cell and the
# clock's past the clock port's. Both arrivals come from the views' session,
# which times as sign-off does, on the edge of that port's worst path.
# port_slacks holds the session to sign-off's slacks port by port and
# clock_drivers to the clock drivers of sign-off's path reports, whose
# 0.1 ps resolution is too coarse for the figures themselves. Sign-off's
# table keeps one path an endpoint, so a port whose worst endpoint lists
# another start has a lower slack in the session, and its figure from
# sign-off's table is lower than the model's. The chip times both drivers
# itself, so the bound is the figure alone and a model time below it fails,
# beyond the 1 fs step in which sign-off's table gives its slacks.
# An output delay counts from the reference register's late clock arrival
# for setup and its early one for hold, as the timer takes them. An
# output's clock-to-output is read at its set_load plus the pin's
# capacitance, as OpenSTA counts the load.
GIVEN_AWAY_PS = 1.0
PORT_SLACK_TOLERANCE_PS = 0.01
REPORT_RESOLUTION_PS = 0.1
TABLE_RESOLUTION_PS = 0.001


def read_session(path):
    """The views session's worst path of each (port, edge, check) and its clock and reference arrivals."""
    clocks, references, paths = {}, {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["kind", "port"]:
            raise RuntimeError(f"{path}: not a port times table")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            side = "early" if row["check"] == "setup" else "late"
            if row["kind"] == "clock":
                clocks.setdefault(row["clock"], {})[side] = float(row["arrival_pin"])
            elif row["kind"] == "reference":
                references.setdefault(row["clock"], {})[side] = float(row["arrival_pin"])
            elif row["kind"] in ("input", "output"):
                key = (row["port"], row["edge"], row["check"])
                slack = float(row["slack"])
                if key not in paths or slack < paths[key]["slack"]:
                    paths[key] = {"slack": slack, "arrival": float(row["arrival_pin"]),
                                  "driver": float(row["arrival_pin"]) - float(row["arrival_port"])}
            else:
                raise RuntimeError(f"{path}: unknown row {row['kind']}")
    if not paths or not references:
        raise RuntimeError(f"{path}: no port paths or no reference arrivals")
    return clocks, references, paths


def worst_edge(paths, port, check):
    found = [(paths[(port, edge, check)]["slack"], edge) for edge in ("rise", "fall") if (port, edge, check) in paths]
    return min(found)[1] if found else None


def check_port_times(libraries, early_libraries, signoff_folder, views, report_lines, missing):
    names = [f"port_times/{corner}/{check}" for corner in CORNERS
             for check in ("setup", "hold", "clock_to_output", "clock_to_output_early", "paired")]
    if missing:
        not_run([f"port_slacks/{corner}" for corner in CORNERS] + names, missing)
        return
    for corner, (_, pins) in libraries.items():
        early_pins = early_libraries[corner][1]
        signoff = read_signoff(signoff_folder, corner)
        reported = clock_drivers(signoff_folder, corner, signoff)
        session_clocks, references, paths = read_session(os.path.join(views, "work", f"port_times_func_{corner}.tsv"))
        bounded = bounded_ports(os.path.join(views, "sdc", f"pri_func_{corner}.sdc"))
        drivers = {clock: session_clocks[port] for clock, sources in signoff["source"].items()
                   for port in sources if port in session_clocks}

        # Session against sign-off: clock drivers, then port by port
        off = [f"{clock} {side} {drivers.get(clock, {}).get(side, math.nan):.3f} against {value:.1f}"
               for clock, sides in reported.items() for side, value in sides.items()
               if not abs(drivers.get(clock, {}).get(side, math.nan) - value) <= REPORT_RESOLUTION_PS / 2]
        item(f"clock_drivers/{corner}", not off,
             "the session's clock arrivals at the clock ports' loads against the drivers of sign-off's path "
             f"reports, within half their {REPORT_RESOLUTION_PS} ps resolution: "
             + "; ".join(f"{clock} {drivers[clock]['early']:.2f} early, {drivers[clock]['late']:.2f} late"
                         for clock in sorted(drivers))
             + (f"; apart {off}" if off else ""))
        apart, absent, lower, compared = [], [], [], 0
        for kind, table in (("input", signoff["input_slack"]), ("output", signoff["output_slack"])):
            for port, slacks in table.items():
                if port in CLOCKS:
                    continue
                for check, slack in slacks.items():
                    edge = worst_edge(paths, port, check)
                    if edge is None:
                        absent.append(f"{port} {check}")
                        continue
                    compared += 1
                    difference = paths[(port, edge, check)]["slack"] - slack
                    if difference > PORT_SLACK_TOLERANCE_PS:
                        apart.append((difference, f"{port} {check} {difference:+.3f}"))
                    elif difference < -PORT_SLACK_TOLERANCE_PS:
                        lower.append((-difference, f"{port} {check} {difference:+.3f}"))
        item(f"port_slacks/{corner}", not apart and not absent,
             f"{compared} port slacks of the views' session against sign-off's, tolerance {PORT_SLACK_TOLERANCE_PS} ps; "
             f"{len(lower)} lower in the session, where sign-off's table gives the port's worst endpoint "
             f"another start ({', '.join(text for _, text in sorted(lower, reverse=True)[:5]) or 'none'})"
             + (f"; {len(apart)} higher, such as {[text for _, text in sorted(apart, reverse=True)[:5]]}" if apart else "")
             + (f"; {len(absent)} without a session path, such as {absent[:5]}" if absent else ""))

        def arc_value(port_pins, port, clock, timing_type, kind, load=None):
            arcs = [group for related, arc_type, group in port_pins.get(port, {}).get("arcs", [])
                    if related == clock and arc_type == timing_type]
            table = table_values(arcs[0], kind) if arcs else None
            return at_load(*table, load) if table and load is not None else table[1][0] if table else None

        rows = {"setup": [], "hold": [], "clock_to_output": [], "clock_to_output_early": []}
        unmatched = []
        for port, slacks in signoff["input_slack"].items():
            delays = signoff["input_delay"].get(port)
            if not delays or port in CLOCKS:
                continue
            clock = delays["max"][0]
            for check in ("setup", "hold"):
                if check not in slacks or (check == "setup" and port in bounded):
                    continue
                edge = worst_edge(paths, port, check)
                if edge is None:
                    continue
                path = paths[(port, edge, check)]
                if check == "setup":
                    figure = signoff["clock"][clock] - signoff["uncertainty"][(clock, "setup")] - slacks[check] \
                        - path["arrival"] + drivers[clock]["early"]
                else:
                    figure = path["arrival"] - slacks[check] - signoff["uncertainty"][(clock, "hold")] \
                        - drivers[clock]["late"]
                model = arc_value(pins, port, clock, f"{check}_rising", f"{edge}_constraint")
                if model is None:
                    unmatched.append(f"{port} {check}")
                    continue
                rows[check].append((model - figure, port, edge, model, figure, path["driver"]))
        for port, slacks in signoff["output_slack"].items():
            delays = signoff["output_delay"].get(port)
            if not delays:
                continue
            load = signoff["load"].get(port, 0.0)
            for check, name, library, kind in (("setup", "clock_to_output", pins, "max"),
                                               ("hold", "clock_to_output_early", early_pins, "min")):
                if check not in slacks:
                    continue
                clock, delay, referenced = delays[kind]
                edge = worst_edge(paths, port, check)
                if edge is None:
                    continue
                if check == "setup":
                    start = signoff["clock"][clock] + (references[clock]["late"] if referenced else 0.0)
                    arrival = start - delay - signoff["uncertainty"][(clock, "setup")] - slacks[check]
                    figure = arrival - drivers[clock]["late"]
                    capacitance = library.get(port, {}).get("capacitance", 0.0)
                    model = arc_value(library, port, clock, "rising_edge", f"cell_{edge}", load + capacitance)
                else:
                    start = references[clock]["early"] if referenced else 0.0
                    arrival = start - delay + signoff["uncertainty"][(clock, "hold")] + slacks[check]
                    figure = arrival - drivers[clock]["early"]
                    capacitance = library.get(port, {}).get("capacitance", 0.0)
                    model = arc_value(library, port, clock, "rising_edge", f"cell_{edge}", load + capacitance)
                if model is None:
                    unmatched.append(f"{port} {name}")
                    continue
                margin = model - figure if check == "setup" else figure - model
                rows[name].append((margin, port, edge, model, figure, None))

        for check, found in rows.items():
            if not found:
                item(f"port_times/{corner}/{check}", False, "no port path to compare")
                continue
            below = sorted(row for row in found if row[0] < -TABLE_RESOLUTION_PS)
            above = sorted((row for row in found if row[0] > GIVEN_AWAY_PS), reverse=True)
            sense = "sign-off's figure minus the model" if check == "clock_to_output_early" else \
                "model minus sign-off's figure"
            item(f"port_times/{corner}/{check}", not below,
                 f"{len(found)} ports, {sense} from {min(found)[0]:+.4f} to {max(found)[0]:+.2f} ps"
                 + (f"; {len(below)} below the bound, such as {[row[1] for row in below[:5]]}" if below else "")
                 + f"; {len(above)} more than {GIVEN_AWAY_PS:.0f} ps past it (margin given away)"
                 + (f", largest {above[0][1]} at {above[0][0]:+.1f} ps" if above else ""))
            for margin, port, edge, model, figure, driver in sorted(found)[:5]:
                report_lines.append(f"  {corner} {check:21s} {port:24s} {edge:4s} model {model:8.2f}  sign-off "
                                    f"{figure:8.2f}  margin {margin:+7.2f} ps"
                                    + (f"  (data driver {driver:.2f})" if driver is not None else ""))
        item(f"port_times/{corner}/paired", not unmatched,
             f"every sign-off port path has its model arc; setup of {' '.join(sorted(bounded))} "
             f"left out, as a set_max_delay bounds it"
             + (f"; {len(unmatched)} have none, such as {unmatched[:5]}" if unmatched else ""))


SDC_SLACK_TOLERANCE_PS = 10.0


def check_sdc_reports(views, signoff_folder, missing):
    """The fresh sessions' check_setup, and their worst slacks against sign-off's."""
    signoff = None
    if not missing:
        report = json.load(open(os.path.join(signoff_folder, "report.json")))
        signoff = {entry["name"]: float(entry["text"].split()[0]) * 1000
                   for entry in report["checks"]["slack"]["items"]}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = os.path.join(views, "reports", f"sdc_{mode}_{corner}.txt")
            if not os.path.exists(path):
                item(f"sdc/{mode}/{corner}", False, f"{path} is missing")
                continue
            text = open(path).read()
            clean = "\ncheck_setup clean\n" in text
            first = text.split("check_setup", 1)[1].split("\n")[1] if not clean else ""
            item(f"sdc/{mode}/{corner}", clean,
                 "check_setup clean in a fresh session" if clean else f"check_setup not clean: {first.strip()}")
            worst = dict(re.findall(r"^worst (setup|hold)\s+(\S+) ps$", text, re.M))
            if signoff is None:
                not_run([f"sdc_slack/{mode}/{corner}/{side}" for side in ("setup", "hold")], missing)
                continue
            for side, names in (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold"))):
                keys = [f"{name}/{mode}/{corner}" for name in names]
                if side not in worst or not all(key in signoff for key in keys):
                    item(f"sdc_slack/{mode}/{corner}/{side}", False, "no slack to compare")
                    continue
                if not clean:
                    item(f"sdc_slack/{mode}/{corner}/{side}", False,
                         f"worst {side} {float(worst[side]):.1f} ps not judged, as endpoints are unconstrained")
                    continue
                theirs = min(signoff[key] for key in keys)
                ours = float(worst[side])
                item(f"sdc_slack/{mode}/{corner}/{side}", abs(ours - theirs) <= SDC_SLACK_TOLERANCE_PS,
                     f"worst {side} {ours:.1f} ps against sign-off's {theirs:.1f} ps, "
                     f"tolerance {SDC_SLACK_TOLERANCE_PS:.0f} ps")


# Sign-off extracts its own parasitics, whose clock arrivals run about 3%
# longer than the hand-off SPEF's (Waddington-PRI Integration Notes, section
# 8.3). A shift path between two registers may differ from sign-off's by
# that share of its arrival, and by the worst-slack tolerance at least.
PARASITIC_SHARE = 0.03


def read_endpoints(path):
    """The fresh session's worst slack and data arrival at each endpoint, in ps."""
    slacks = {"setup": {}, "hold": {}}
    arrivals = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "endpoint":
                continue
            if len(fields) != 5:
                raise RuntimeError(f"{path}: unreadable line: {line.strip()}")
            for check, slack, arrival in (("setup", fields[1], fields[3]), ("hold", fields[2], fields[4])):
                if slack != "none":
                    slacks[check][fields[0]] = float(slack)
                    arrivals[check][fields[0]] = float(arrival) if arrival != "none" else 0.0
    if not slacks["setup"]:
        raise RuntimeError(f"{path}: no endpoint slack")
    return slacks, arrivals


def read_signoff_endpoints(folder, mode, corner):
    """Sign-off's worst setup and hold slack at each endpoint, in ps, with its startpoint."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    slacks = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[2] in slacks:
                table, slack = slacks[fields[2]], float(fields[4]) * 1000
                if fields[5] not in table or slack < table[fields[5]][0]:
                    table[fields[5]] = (slack, fields[6])
    if not slacks["setup"]:
        raise RuntimeError(f"{path}: no endpoint slack")
    return slacks


def check_shift_paths(endpoints_dir, signoff_folder, missing):
    """Shift paths (each scan flop's SI) of the fresh session against sign-off's."""
    if missing:
        not_run([f"shift_paths/{corner}/{check}" for corner in CORNERS for check in ("setup", "hold")], missing)
        return
    for corner in CORNERS:
        path = os.path.join(endpoints_dir, f"endpoints_shift_{corner}.tsv")
        if not os.path.exists(path):
            for check in ("setup", "hold"):
                item(f"shift_paths/{corner}/{check}", False, f"{path} is missing")
            continue
        ours, arrivals = read_endpoints(path)
        theirs = read_signoff_endpoints(signoff_folder, "shift", corner)
        for check in ("setup", "hold"):
            pins = sorted(pin for pin in theirs[check] if pin.endswith("/SI"))
            missing_pins = [pin for pin in pins if pin not in ours[check]]
            rows = []
            for pin in pins:
                if pin not in ours[check]:
                    continue
                slack, start = theirs[check][pin]
                tolerance = SDC_SLACK_TOLERANCE_PS
                if "/" in start:
                    tolerance = max(tolerance, PARASITIC_SHARE * arrivals[check][pin])
                rows.append((ours[check][pin] - slack, pin, tolerance))
            rows.sort()
            if not rows:
                item(f"shift_paths/{corner}/{check}", False, "no shift path to compare")
                continue
            outside = [row for row in rows if abs(row[0]) > row[2]]
            closest = max(rows, key=lambda row: abs(row[0]) / row[2])
            others = [ours[check][pin] - slack for pin, (slack, _) in theirs[check].items()
                      if not pin.endswith("/SI") and pin in ours[check]]
            unpaired = len(theirs[check]) - len(pins) - len(others)
            text = (f"{len(rows)} SI endpoints, hand-off minus sign-off mean {sum(r[0] for r in rows) / len(rows):+.1f} ps, "
                    f"from {rows[0][0]:+.1f} to {rows[-1][0]:+.1f} ps; nearest its tolerance {closest[1]} at "
                    f"{closest[0]:+.1f} ps (tolerance {closest[2]:.1f} ps); other endpoints {len(others)}, "
                    f"from {min(others, default=0):+.1f} to {max(others, default=0):+.1f} ps, not judged")
            if unpaired:
                text += f", {unpaired} of sign-off's without a slack here"
            if missing_pins:
                text += f"; {len(missing_pins)} untimed here, such as {missing_pins[:3]}"
            if outside:
                text += f"; {len(outside)} outside the tolerance, such as {[row[1] for row in outside[:3]]}"
            item(f"shift_paths/{corner}/{check}", not missing_pins and not outside, text)


def check_netlists(views, level_netlist):
    netlist = os.path.join(views, "netlist", "pri.v")
    item("netlist/level", sha256(netlist) == sha256(level_netlist),
         f"the netlist without physical cells equals the level's {level_netlist}")
    instance = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(", re.M)
    logical = {match.group(2) for match in instance.finditer(open(netlist).read())}
    physical = {}
    for match in instance.finditer(open(os.path.join(views, "netlist", "pri_physical.v")).read()):
        physical[match.group(2)] = match.group(1)
    extra = {name: master for name, master in physical.items() if name not in logical}
    masters = sorted({re.sub(r"_ASAP7_75t_\w+$", "", master) for master in extra.values()})
    item("netlist/physical", set(logical) <= set(physical) and set(masters) <= {"FILLER", "FILLERxp5", "TAPCELL"},
         f"{len(physical)} cells, of which {len(extra)} physical-only ({', '.join(masters)})")


def check_gds(views, level_gds, signoff_folder, missing):
    view = os.path.join(views, "gds", "pri.gds")
    digest = sha256(view)
    item("gds/level", digest == sha256(level_gds), f"the GDS equals the level's {level_gds}")
    if missing:
        not_run(["gds/signoff"], missing)
        return
    report = json.load(open(os.path.join(signoff_folder, "report.json")))
    judged = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".gds")}
    if len(judged) != 1:
        item("gds/signoff", False, f"sign-off's report names {len(judged)} GDS inputs")
        return
    path, judged_digest = next(iter(judged.items()))
    if digest == judged_digest:
        item("gds/signoff", True, f"the GDS is the one sign-off judged (sha256 {digest[:12]})")
        return
    # The project root lies three folders above the sign-off folder, as named
    # or, where that folder is a link, as stored.
    roots = [os.path.join(folder, "..", "..", "..") for folder in (signoff_folder, os.path.realpath(signoff_folder))]
    judged_file = next((candidate for candidate in (os.path.normpath(os.path.join(root, path)) for root in roots)
                        if os.path.exists(candidate) and sha256(candidate) == judged_digest),
                       os.path.normpath(os.path.join(roots[0], path)))
    if not os.path.exists(judged_file) or sha256(judged_file) != judged_digest:
        item("gds/signoff", False, f"sha256 {digest[:12]}, sign-off judged {judged_digest[:12]}, whose file is gone")
        return
    same, text = gds_same_but_dates(view, judged_file)
    item("gds/signoff", same, f"sha256 {digest[:12]}, sign-off judged {judged_digest[:12]} ({judged_file}): {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--level-netlist", required=True)
    parser.add_argument("--level-gds", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--lib-dir")
    parser.add_argument("--endpoints-dir")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/pri.toml")
    parser.add_argument("--report")
    options = parser.parse_args()
    views = options.views
    lef_file = options.lef or os.path.join(views, "lef", "pri.lef")

    rtl = read_rtl_ports(options.design)
    netlist = read_verilog_ports(os.path.join(views, "netlist", "pri.v"))
    physical = read_verilog_ports(os.path.join(views, "netlist", "pri_physical.v"))
    lef_pins, obstructions, size = read_lef(lef_file)
    libraries, early_libraries = {}, {}
    for corner in CORNERS:
        folder = options.lib_dir or os.path.join(views, "lib")
        libraries[corner] = read_liberty(os.path.join(folder, f"pri_{corner}.lib"))
        early_libraries[corner] = read_liberty(os.path.join(folder, f"pri_{corner}_early.lib"))

    check_ports(rtl, netlist, physical, lef_pins,
                {**libraries, **{f"{corner}_early": early for corner, early in early_libraries.items()}})
    item("ports/physical_supplies", all(physical.get(name) == "inout" for name in SUPPLIES),
         f"VDD and VSS are {physical.get('VDD')} and {physical.get('VSS')} in the physical netlist")
    check_lef(lef_pins, obstructions, size, os.path.join(views, "pins", "pri_pins.tsv"))
    check_arcs(libraries, rtl, allowed_ports(options.config))
    detail = []
    missing = signoff_missing(options.signoff)
    check_port_times(libraries, early_libraries, options.signoff, views, detail, missing)
    check_sdc_reports(views, options.signoff, missing)
    check_shift_paths(options.endpoints_dir or os.path.join(views, "reports"), options.signoff, missing)
    check_netlists(views, options.level_netlist)
    check_gds(views, options.level_gds, options.signoff, missing)

    failed = [result for result in results if not result[1]]
    lines = [f"{'PASS' if passed else 'FAIL'} {name}: {text}" for name, passed, text in results]
    lines += ["", "Port times nearest their bounds:"] + detail
    lines += ["", f"VIEWS CHECK {'FAIL' if failed else 'PASS'}: {len(results) - len(failed)} passed, {len(failed)} failed"
              + (f", of which {len(skipped)} not run" if skipped else "")]
    output = "\n".join(lines) + "\n"
    print(output, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(output)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"VIEWS CHECK ERROR: {error}")
        sys.exit(2)
