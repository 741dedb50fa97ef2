# ---------------------------------------------------------------------------
# model_margins.py   Timing model raised to sign-off's port times
# ---------------------------------------------------------------------------
"""Usage: model_margins.py RAW_LIB PORT_TIMES SDC LATE_LIB EARLY_LIB MARGINS_TSV

The timing model's writer sets the constraints' derates aside and times
each input from an ideal ramp at its pin, so its arcs lie below the block's
own sign-off. PORT_TIMES holds the worst path of every port, edge and check
from a session that times as sign-off does, derates and driving cells
included. Each arc is raised to that port's own figure, less only the
external drivers that the chip times itself:

  setup     period - setup uncertainty + clock early - required (least)
  hold      required (greatest) - hold uncertainty - clock late
  output    arrival late - clock late, at the output's set_load
  early     arrival early - clock early, at the output's set_load

The timer adds an input's driving cell on the wires to its loads, so an
input's required times are taken at its loads, past the driver. Clock
early and late are the clock's arrivals at the clock port's loads.

The writer indexes an output's tables by the driver's whole load, the
pin's own included, and some tools add the pin's capacitance to the load
while others do not. The tables are therefore read again at each index
plus the pin's load, and the pin's capacitance is set to zero, so that
every tool reads them at its own load alone.

An arc that already lies above its figure keeps its own value. The late
model takes the raised clock-to-output tables, and the early model the
same tables moved to the early figure, for hold at the chip's receiving
registers. Both carry the same setup and hold arcs. Figures are rounded
away from sign-off's side to 0.01 ps.
"""
import math
import re
import sys


def read_times(path):
    """Clock arrivals at the clock ports' loads, and each (port, edge, check) as its kind and its
    required time at its loads (inputs: the least for setup, the greatest for hold) or its arrival
    (outputs)."""
    clocks, ports = {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            kind, check = row["kind"], row["check"]
            arrival, slack = float(row["arrival_pin"]), float(row["slack"])
            if not math.isfinite(arrival) or not math.isfinite(slack):
                continue
            key = (row["port"], row["edge"], check)
            if kind == "clock":
                clocks.setdefault(row["port"], {})["early" if check == "setup" else "late"] = arrival
            elif kind == "input":
                required = arrival + slack if check == "setup" else arrival - slack
                pick = min if check == "setup" else max
                ports[key] = (kind, pick(ports[key][1], required) if key in ports else required)
            elif kind == "output":
                ports[key] = (kind, arrival)
    if not clocks or not ports:
        raise SystemExit(f"{path}: no clock arrivals or no port paths")
    return clocks, ports


def read_sdc(path):
    periods, sources, uncertainty, loads, port_clocks, bounded = {}, {}, {}, {}, {}, set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["set_max_delay"]:
                for match in re.finditer(r"-from \[get_ports \{([^}]*)\}\]", line):
                    bounded.update(match.group(1).split())
            if words[:1] == ["create_clock"]:
                name = words[words.index("-name") + 1]
                periods[name] = float(words[words.index("-period") + 1])
                sources[name] = re.search(r"get_ports \{([^}]*)\}", line).group(1)
            elif words[:1] == ["set_clock_uncertainty"]:
                uncertainty[(words[-1], words[1][1:])] = float(words[2])
            elif words[:2] == ["set_load", "-pin_load"]:
                loads[re.search(r"\{([^}]*)\}\]\s*$", line).group(1)] = float(words[2])
            elif words[:1] in (["set_input_delay"], ["set_output_delay"]):
                clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line).group(1)
                port = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line).group(1)
                port_clocks[port] = clock
    if not periods or not uncertainty or not port_clocks:
        raise SystemExit(f"{path}: no clocks, uncertainties or port delays")
    return periods, sources, uncertainty, loads, port_clocks, bounded


def figures(clocks, ports, periods, sources, uncertainty, port_clocks, bounded):
    """Sign-off's time for each (port, edge, check), from the clock pin's edge, with its clock."""
    result = {}
    for (port, edge, check), (kind, time) in ports.items():
        clock = port_clocks.get(port)
        if clock not in periods:
            continue
        arrival = clocks[sources[clock]]
        if kind == "input" and check == "setup" and port in bounded:
            continue
        if kind == "input" and check == "setup":
            value = periods[clock] - uncertainty[(clock, "setup")] + arrival["early"] - time
        elif kind == "input":
            value = time - uncertainty[(clock, "hold")] - arrival["late"]
        elif check == "setup":
            value = time - arrival["late"]
        else:
            value = time - arrival["early"]
        result[(port, edge, check)] = (value, clock)
    return result


def interpolate(axis, values, load):
    low = 0 if load <= axis[0] else len(axis) - 2 if load >= axis[-1] else \
        max(index for index in range(len(axis) - 1) if axis[index] <= load)
    share = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def up(value):
    return math.ceil(value * 100) / 100


def down(value):
    return math.floor(value * 100) / 100


VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')


def main():
    raw_lib, times_file, sdc_file, late_file, early_file, margins_file = sys.argv[1:7]
    clocks, ports = read_times(times_file)
    periods, sources, uncertainty, loads, port_clocks, bounded = read_sdc(sdc_file)
    wanted = figures(clocks, ports, periods, sources, uncertainty, port_clocks, bounded)
    lines = open(raw_lib).read().split("\n")
    match = re.match(r"library \((\w+)\) \{", lines[0])
    if not match:
        raise SystemExit(f"{raw_lib}: no library line")
    name = match.group(1)

    late, early, rows = [], [], []
    pin, direction, capacitance, related, timing_type, table, axis = None, None, 0.0, None, None, None, None
    for line in lines:
        words = line.split()
        late_line = early_line = line
        if words[:1] and words[0].startswith('pin("'):
            pin = re.match(r'\s*pin\("([^"]+)"\)', line).group(1)
            direction = related = timing_type = None
        elif words[:1] == ["direction"] and pin:
            direction = words[2].rstrip(";")
        elif words[:1] == ["capacitance"] and pin:
            capacitance = float(words[2].rstrip(";"))
            if direction == "output":
                late_line = early_line = line.replace(words[2], "0.0000;")
        elif words[:1] == ["related_pin"]:
            related = words[2].strip('";')
        elif words[:1] == ["timing_type"]:
            timing_type = words[2].rstrip(";")
        elif words[:1] and words[0].split("(")[0] in ("rise_constraint", "fall_constraint", "cell_rise",
                                                       "cell_fall", "rise_transition", "fall_transition"):
            table, axis = words[0].split("(")[0], None
        elif INDEX.match(line):
            axis = [float(value) for value in INDEX.match(line).group(1).split(",")]
        elif VALUES.match(line) and pin and table:
            head, body, tail = VALUES.match(line).groups()
            values = [float(value) for value in body.split(",")]
            edge = "rise" if table.startswith(("rise", "cell_rise")) else "fall"
            if timing_type == "rising_edge" and axis and direction == "output":
                values = [interpolate(axis, values, load + capacitance) for load in axis]
                late_line = early_line = f"{head}{','.join(f'{value:.5f}' for value in values)}{tail}"
            if timing_type in ("setup_rising", "hold_rising") and len(values) == 1:
                check = timing_type.split("_")[0]
                figure = wanted.get((pin, edge, check))
                if figure and figure[1] == related:
                    value = max(values[0], up(figure[0]))
                    rows.append((pin, edge, check, values[0], figure[0], value))
                    late_line = early_line = f"{head}{value:.5f}{tail}"
            elif timing_type == "rising_edge" and table in ("cell_rise", "cell_fall") and axis:
                load = loads.get(pin, 0.0)
                figure_late = wanted.get((pin, edge, "setup"))
                figure_early = wanted.get((pin, edge, "hold"))
                if figure_late and figure_late[1] == related:
                    at_load = interpolate(axis, values, load)
                    margin = max(0.0, up(figure_late[0] - at_load))
                    rows.append((pin, edge, "clock_to_output", at_load, figure_late[0], at_load + margin))
                    late_line = f"{head}{','.join(f'{value + margin:.5f}' for value in values)}{tail}"
                if figure_early and figure_early[1] == related:
                    at_load = interpolate(axis, values, load)
                    shift = down(figure_early[0] - at_load)
                    rows.append((pin, edge, "clock_to_output_early", at_load, figure_early[0], at_load + shift))
                    early_line = f"{head}{','.join(f'{value + shift:.5f}' for value in values)}{tail}"
        late.append(late_line)
        early.append(early_line)

    note = ["/* Arcs raised to sign-off's port times by scripts/model_margins.py; see its header. */"]
    early[0] = early[0].replace(f"library ({name})", f"library ({name}_early)", 1)
    for path, text in ((late_file, late), (early_file, early)):
        with open(path, "w") as handle:
            handle.write("\n".join(text[:1] + note + text[1:]))
    with open(margins_file, "w") as handle:
        handle.write("port\tedge\tcheck\tmodel_ps\tsignoff_ps\twritten_ps\n")
        for row in rows:
            handle.write("\t".join(row[:3]) + "".join(f"\t{value:.3f}" for value in row[3:]) + "\n")
    raised = [row for row in rows if row[5] != row[3]]
    print(f"{late_file}, {early_file}: {len(rows)} arcs, {len(raised)} moved to sign-off's figure, "
          f"{len(wanted)} port figures")


if __name__ == "__main__":
    main()
