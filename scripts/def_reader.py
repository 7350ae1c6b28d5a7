"""Die, components, pins and net connections of a DEF, read line by line."""

from collections import namedtuple
from pathlib import Path

Component = namedtuple("Component", "name master status x y orient")
Pin = namedtuple("Pin", "name net direction use status shapes")
Net = namedtuple("Net", "name use connections")

PLACEMENT = ("PLACED", "FIXED", "COVER")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")

# Corner (x, y) of a shape after the placement's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}


def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    """Read the named sections, and stop once all of them are read."""
    design = Design(path)
    wanted = set(sections)
    unknown = wanted - {"COMPONENTS", "PINS", "NETS"}
    if unknown:
        raise DefError(f"no reader for {', '.join(sorted(unknown))}")
    readers = {"COMPONENTS": component_statement, "PINS": pin_statement}
    section = None
    statement = []
    net = None

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    design.die = die_area(words, path, number)
                elif words[0] in SECTIONS:
                    section = words[0]
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    count = 0
                continue

            if stripped.startswith("END ") and stripped.split()[1] == section:
                if statement or net:
                    raise DefError(f"{path}:{number}: END {section} inside an open statement")
                if section in wanted:
                    if declared is not None and count != declared:
                        raise DefError(f"{path}: {section} declares {declared} and lists {count}")
                    wanted.discard(section)
                    if not wanted:
                        break
                section = None
                continue
            if section not in wanted or not stripped or stripped.startswith("#"):
                continue

            if section == "NETS":
                if stripped.startswith("- "):
                    if net:
                        raise DefError(f"{path}:{number}: net {net['name']} is not closed")
                    words = stripped.split()
                    net = {"name": words[1], "head": [], "open": True, "use": None}
                    words = words[2:]
                elif net is None:
                    raise DefError(f"{path}:{number}: line outside a net: {stripped[:60]}")
                else:
                    words = stripped.split() if net["open"] else ()
                if net["open"]:
                    for word in words:
                        if word in ("+", ";"):
                            net["open"] = False
                            break
                        net["head"].append(word)
                if "USE " in stripped:
                    words = stripped.split()
                    for index in range(len(words) - 2):
                        if words[index] == "+" and words[index + 1] == "USE":
                            net["use"] = words[index + 2]
                if stripped.endswith(";"):
                    if net["name"] in design.nets:
                        raise DefError(f"{path}:{number}: net {net['name']} listed twice")
                    connections = net_connections(net["head"], net["name"], path, number)
                    design.nets[net["name"]] = Net(net["name"], net["use"], connections)
                    count += 1
                    net = None
                continue

            if not statement and not stripped.startswith("- "):
                raise DefError(f"{path}:{number}: line outside a statement in {section}: {stripped[:60]}")
            statement.extend(stripped.split())
            if statement[-1] == ";" or stripped.endswith(";"):
                readers[section](design, statement, path, number)
                count += 1
                statement = []

    if section is not None and section in wanted:
        raise DefError(f"{path}: the file ends inside {section}")
    if wanted:
        raise DefError(f"{path}: no {', '.join(sorted(wanted))} section")
    if design.dbu is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def die_area(words, path, number):
    values = [int(word) for word in words if word.lstrip("-").isdigit()]
    if len(values) < 4 or len(values) % 2:
        raise DefError(f"{path}:{number}: DIEAREA not read")
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def placement(tokens, index, path, number):
    """(x, y, orient) after PLACED, FIXED or COVER at tokens[index]."""
    try:
        if tokens[index + 1] != "(" or tokens[index + 4] != ")":
            raise ValueError
        return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    except (IndexError, ValueError):
        raise DefError(f"{path}:{number}: placement not read: {' '.join(tokens[index:index + 6])}")


def component_statement(design, tokens, path, number):
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: component not read: {' '.join(tokens[:6])}")
    name, master = tokens[1], tokens[2]
    status, x, y, orient = None, None, None, None
    for index, token in enumerate(tokens):
        if token in PLACEMENT and tokens[index - 1] == "+":
            status = token
            x, y, orient = placement(tokens, index, path, number)
        elif token == "UNPLACED" and tokens[index - 1] == "+":
            status = token
    if orient is not None and orient not in ORIENTATIONS:
        raise DefError(f"{path}:{number}: orientation {orient} of {name}")
    if name in design.components:
        raise DefError(f"{path}:{number}: component {name} listed twice")
    design.components[name] = Component(name, master, status, x, y, orient)


def pin_statement(design, tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: pin not read: {' '.join(tokens[:6])}")
    name = tokens[1]
    fields = {"NET": None, "DIRECTION": None, "USE": None}
    ports = [{"shapes": [], "place": None}]
    status = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if keyword in fields:
            fields[keyword] = tokens[index + 2]
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index + 2]
            values = []
            scan = index + 3
            while scan < len(tokens) and tokens[scan] not in ("+", ";"):
                if tokens[scan].lstrip("-").isdigit() and tokens[scan - 1] != "MASK" and tokens[scan - 1] != "SPACING" \
                        and tokens[scan - 1] != "DESIGNRULEWIDTH":
                    values.append(int(tokens[scan]))
                scan += 1
            if len(values) < 4 or len(values) % 2:
                raise DefError(f"{path}:{number}: shape of pin {name} not read")
            xs, ys = values[0::2], values[1::2]
            ports[-1]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in PLACEMENT:
            status = keyword
            ports[-1]["place"] = placement(tokens, index + 1, path, number)
        index += 2

    shapes = []
    for port in ports:
        if port["shapes"] and port["place"] is None:
            status = None
            break
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        if orient not in ORIENTATIONS:
            raise DefError(f"{path}:{number}: orientation {orient} of pin {name}")
        turn = ORIENTATIONS[orient]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if name in design.pins:
        raise DefError(f"{path}:{number}: pin {name} listed twice")
    design.pins[name] = Pin(name, fields["NET"], fields["DIRECTION"], fields["USE"], status,
                            shapes if status else [])


def net_connections(tokens, name, path, number):
    """(instance, pin) pairs of a net's head; a port is ("PIN", port)."""
    connections = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens):
            raise DefError(f"{path}:{number}: connection of net {name} not read: {' '.join(tokens[index:index + 4])}")
        instance, pin = tokens[index + 1], tokens[index + 2]
        close = index + 3
        while close < len(tokens) and tokens[close] != ")":
            close += 1
        if close == len(tokens) or instance == "*":
            raise DefError(f"{path}:{number}: connection of net {name} not read: {' '.join(tokens[index:index + 4])}")
        connections.append((instance, pin))
        index = close + 1
    return connections


def finish(lines, out, passed):
    """Print a check's report, copy it to out, and give its exit code."""
    print("\n".join(lines))
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text("\n".join(lines) + "\n")
    return 0 if lines[-1].startswith(passed) else 1
