# ---------------------------------------------------------------------------
# eco_def.py   DEF and cell list readers of the ECO checks
# ---------------------------------------------------------------------------
import re

CELL_NAME = re.compile(r"^(?P<function>[A-Za-z0-9]+?)(?P<size>x(?:p\d+|\d+(?:p\d+)?)[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<vt>R|L|SL)$")
NO_LOGIC = ("FILLER", "TAPCELL", "DECAP", "fakeram_")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
COMPONENT_OPTIONS = PLACEMENTS + ("UNPLACED", "SOURCE", "HALO", "ROUTEHALO", "WEIGHT",
                                  "REGION", "EEQMASTER", "PROPERTY", "MASKSHIFT")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOP_LEVEL = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
             "PROPERTYDEFINITIONS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "VIAS", "STYLES",
             "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES",
             "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT",
             "ENDEXT", "END", "NAMESCASESENSITIVE"}


class DefError(Exception):
    pass


def split_cell(master):
    """(function, size, vt) of a standard cell name, or None."""
    match = CELL_NAME.match(master)
    if not match:
        return None
    return match.group("function"), match.group("size"), match.group("vt")


def is_logic(master):
    return not master.startswith(NO_LOGIC)


def read_cell_list(path):
    """Cell names, one a line, '#' comments. Raises DefError on a bad line."""
    cells = set()
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not re.fullmatch(r"[A-Za-z0-9_]+", text):
                raise DefError(f"{path}:{number}: not a cell name: {line.rstrip()}")
            cells.add(text)
    if not cells:
        raise DefError(f"{path}: no cell names")
    return cells


def statements(lines, path):
    """Statements of one section up to its END line, each as a token list."""
    tokens = []
    start = None
    for number, line in lines:
        stripped = line.strip()
        if not tokens and stripped.startswith("END "):
            return number, stripped
        if not stripped or stripped.startswith("#"):
            continue
        if start is None:
            start = number
        tokens.extend(stripped.split())
        if tokens[-1] == ";":
            yield start, tokens[:-1]
            tokens = []
            start = None
    raise DefError(f"{path}: file ends inside a section")


def point(tokens, index, path, number):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"{path}:{number}: expected ( x y )")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise DefError(f"{path}:{number}: bad coordinate") from None


def parse_component(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: unparsed component: {' '.join(tokens)[:120]}")
    component = {"name": tokens[1], "master": tokens[2], "status": "UNPLACED",
                 "location": None, "orient": None, "halo": None, "line": number}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{path}:{number}: unparsed component option near '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword not in COMPONENT_OPTIONS:
            raise DefError(f"{path}:{number}: unknown component option {keyword}")
        index += 2
        if keyword in PLACEMENTS:
            if index + 4 >= len(tokens) or tokens[index + 4] not in ORIENTS:
                raise DefError(f"{path}:{number}: bad placement of {component['name']}")
            component["status"] = keyword
            component["location"] = point(tokens, index, path, number)
            component["orient"] = tokens[index + 4]
            index += 5
            continue
        arguments = []
        while index < len(tokens) and tokens[index] != "+":
            arguments.append(tokens[index])
            index += 1
        if keyword == "HALO":
            component["halo"] = tuple(arguments)
    return component


def parse_pin(tokens, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: unparsed pin: {' '.join(tokens)[:120]}")
    pin = {"name": tokens[1], "attributes": [], "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{path}:{number}: unparsed pin option near '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        arguments = []
        while index < len(tokens) and tokens[index] != "+":
            arguments.append(tokens[index])
            index += 1
        if keyword == "PORT" or (keyword in ("LAYER", "POLYGON", "VIA") + PLACEMENTS and port is None):
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword in ("LAYER", "POLYGON", "VIA"):
            if not arguments:
                raise DefError(f"{path}:{number}: {keyword} without values in pin {pin['name']}")
            port["shapes"].append((keyword,) + tuple(arguments))
        elif keyword in PLACEMENTS:
            if len(arguments) != 5 or arguments[4] not in ORIENTS:
                raise DefError(f"{path}:{number}: bad placement of pin {pin['name']}")
            port["placement"] = (keyword, point(arguments, 0, path, number), arguments[4])
        else:
            pin["attributes"].append((keyword,) + tuple(arguments))
    return pin


def read_def(path, sections=("COMPONENTS",)):
    """Header, rows and the named sections of a DEF.

    The whole file is read, and its END DESIGN line must be there, so that a
    cut-off file fails. Sections not named are skipped unparsed. Top-level
    statements start in the first column, as the layout tool writes them.
    """
    design = {"path": path, "units": None, "diearea": None, "rows": [],
              "components": {}, "pins": {}, "counts": {}}
    ended = False
    with open(path) as channel:
        lines = enumerate(channel, 1)
        for number, line in lines:
            # Section bodies of skipped sections are indented
            if line[:1] in (" ", "\t", "\n", "#"):
                continue
            stripped = line.strip()
            head = stripped.split()[0]
            if head == "UNITS":
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
                if not match:
                    raise DefError(f"{path}:{number}: unparsed UNITS line")
                design["units"] = int(match.group(1))
            elif head == "DIEAREA":
                values = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if len(values) < 2 or not stripped.endswith(";"):
                    raise DefError(f"{path}:{number}: unparsed DIEAREA line")
                design["diearea"] = tuple((int(x), int(y)) for x, y in values)
            elif head == "ROW":
                fields = stripped.split()
                if fields[-1] != ";" or len(fields) < 7:
                    raise DefError(f"{path}:{number}: unparsed ROW line")
                design["rows"].append(tuple(fields[1:-1]))
            elif head in ("COMPONENTS", "PINS") and head in sections:
                match = re.fullmatch(rf"{head} (\d+) ;", stripped)
                if not match:
                    raise DefError(f"{path}:{number}: unparsed {head} line")
                design["counts"][head] = int(match.group(1))
                target = design["components"] if head == "COMPONENTS" else design["pins"]
                parser = parse_component if head == "COMPONENTS" else parse_pin
                reader = statements(lines, path)
                while True:
                    try:
                        start, tokens = next(reader)
                    except StopIteration as stop:
                        number, end_line = stop.value
                        break
                    item = parser(tokens, path, start)
                    if item["name"] in target:
                        raise DefError(f"{path}:{start}: {head.lower()} name {item['name']} twice")
                    target[item["name"]] = item
                if end_line != f"END {head}":
                    raise DefError(f"{path}:{number}: {head} closed by '{end_line}'")
                if len(target) != design["counts"][head]:
                    raise DefError(f"{path}: {head} says {design['counts'][head]}, found {len(target)}")
            elif stripped == "END DESIGN":
                ended = True
                break
            elif head not in TOP_LEVEL:
                raise DefError(f"{path}:{number}: unparsed line: {stripped[:120]}")
    if not ended:
        raise DefError(f"{path}: no END DESIGN line, the file is cut off")
    if design["units"] is None or design["diearea"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA line")
    for section in sections:
        if section not in design["counts"]:
            raise DefError(f"{path}: no {section} section")
    return design
