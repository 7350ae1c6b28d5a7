#!/usr/bin/env python3
"""Holds a placed ASB level to the floorplan and scan targets."""

import argparse
import bisect
import collections
import os
import re
import sys
from pathlib import Path
from types import SimpleNamespace

# Targets
SLICE_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX = 12.0
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
CLOCK_OFFSET_MAX = 1.0
SPINE_TOLERANCE = 1.0
STAGING_CENTRE_MAX = 0.05
TOP_LAYER = {"asb_top": "M7", "asb_slice": "M6", "asb_top_1125": "M7", "asb_slice_1125": "M6"}
# The 1.125 GHz speed grade keeps the released outlines, where its added cells
# raise the slice's utilization: it is held at most 55% in place of the 52%
# target. Its migration pins stand on the north edge, west half, so the
# staging macros stand beside them rather than in the middle.
GRADE_SLICE_UTILIZATION_MAX = 55.0
BASE_LEVEL = {"asb_top": "asb_top", "asb_slice": "asb_slice", "asb_top_1125": "asb_top", "asb_slice_1125": "asb_slice"}
SLICE_VIEWS = {"asb_top": "build/asb_slice/abstract", "asb_top_1125": "build/asb_slice_1125/abstract"}
RESERVED_LAYER = "M7"
SLICE_MASTER = "asb_slice"
STAGING_MASTER = "fakeram7_64x256"

# Orientations that keep a macro's M4 pin edge upright (R0, MY, R180, MX)
UPRIGHT = {"N", "FN", "S", "FS"}

# Pin sides by port name, first match wins
TOP_SIDES = [
    (r"^(frc\d_|pos_)", "west"),
    (r"^mig_", "east"),
    (r"^(ahb_|step_|core_clk$|fab_clk$|core_rst_n$|fab_rst_n$|scan_|test_mode$)", "south"),
]
GRADE_TOP_SIDES = [
    (r"^(frc\d_|pos_)", "west"),
    (r"^mig_", "north"),
    (r"^(ahb_|step_|core_clk$|fab_clk$|core_rst_n$|fab_rst_n$|scan_|test_mode$)", "south"),
]
SLICE_SIDES = [
    (r"^(mi|mo)_", "north"),
    (r".", "south"),
]
WEST_LAYERS = {"M4", "M6"}

PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
SHAPE_WORDS = {"+", "SHAPE", "MASK", "RECT", "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "RING", "PADRING",
               "BLOCKRING", "IOWIRE", "FILLWIRE", "DRCFILL", "VIRTUAL"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, detail):
        print(f"SKIP {name}: {detail}")


# LEF

def read_lefs(paths):
    """Routing layers, sites, macros with their pins, and fixed vias of the LEFs."""
    kit = SimpleNamespace(layers=[], macros={}, vias={}, sites={})
    for path in paths:
        stack, item, pin, via_layer = [], None, None, None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]

            # Block ends: named ones close LAYER, SITE, VIA, MACRO and PIN, bare ones PORT and OBS
            if head == "END" and stack:
                if (len(words) > 1 and words[1] == stack[-1][1]) or (len(words) == 1 and stack[-1][1] is None):
                    block, _ = stack.pop()
                    if block == "PIN":
                        pin = None
                    elif not stack:
                        item = None
                continue

            # Block starts
            if not stack and head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                stack.append((head, head))
                item = SimpleNamespace(block="SKIP")
                continue
            if not stack and head in ("VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                stack.append((head, words[1]))
                item = SimpleNamespace(block="SKIP")
                continue
            if not stack and head in ("LAYER", "SITE", "VIA", "MACRO") and len(words) > 1:
                stack.append((head, words[1]))
                item = SimpleNamespace(block=head, name=words[1], type=None, pitch=0.0, width=0.0, spacing=0.0,
                                       size=(0.0, 0.0), kind="CORE", pins={}, shapes=[])
                if head == "LAYER":
                    kit.layers.append(item)
                elif head == "MACRO":
                    kit.macros[item.name] = item
                elif head == "VIA":
                    kit.vias[item.name] = item.shapes
                continue
            if item is None:
                continue
            if item.block == "MACRO" and head == "PIN" and len(stack) == 1:
                stack.append(("PIN", words[1]))
                pin = words[1]
                item.pins[pin] = "INOUT"
                continue
            if item.block == "MACRO" and head in ("PORT", "OBS"):
                stack.append((head, None))
                continue

            # Statements
            if item.block == "MACRO":
                if head == "DIRECTION" and pin is not None:
                    item.pins[pin] = words[1]
                elif head == "SIZE" and len(stack) == 1:
                    item.size = (float(words[1]), float(words[3]))
                elif head == "CLASS" and len(stack) == 1:
                    item.kind = words[1]
            elif item.block == "SITE" and head == "SIZE":
                kit.sites[item.name] = (float(words[1]), float(words[3]))
            elif item.block == "LAYER":
                if head == "TYPE":
                    item.type = words[1]
                elif head in ("PITCH", "WIDTH", "SPACING") and getattr(item, head.lower()) == 0.0:
                    setattr(item, head.lower(), float(words[1]))
            elif item.block == "VIA":
                if head == "LAYER":
                    via_layer = words[1]
                elif head == "RECT":
                    item.shapes.append((via_layer, tuple(float(v) for v in words[1:5])))
    kit.layers = [layer for layer in kit.layers if layer.type == "ROUTING"]
    return kit


def routing_index(kit, name):
    names = [layer.name for layer in kit.layers]
    return names.index(name) if name in names else -1


# DEF

def statements(text):
    """The ';'-ended statements of a DEF section, as token lists."""
    current = []
    for token in text.replace("(", " ( ").replace(")", " ) ").split():
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def points(tokens):
    """The ( x y ) groups of a token list, with * as the value before."""
    found, last, index = [], (None, None), 0
    while index < len(tokens):
        if tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
            x = last[0] if tokens[index + 1] == "*" else float(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else float(tokens[index + 2])
            found.append((x, y))
            last = (x, y)
            index += 4
        else:
            index += 1
    return found


def read_def(path):
    text = open(path, errors="replace").read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    dbu = float(units.group(1)) if units else 1000.0
    design = SimpleNamespace(path=path, dbu=dbu, rows=[], tracks=collections.defaultdict(list), components={},
                             pins={}, blockages=[], def_vias={}, nets={})

    corners = points(list(statements(re.search(r"DIEAREA(.*?;)", text, re.S).group(1)))[0])
    design.die = (min(x for x, _ in corners) / dbu, min(y for _, y in corners) / dbu,
                  max(x for x, _ in corners) / dbu, max(y for _, y in corners) / dbu)

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        site, x, y, count, step = match.groups()
        design.rows.append(SimpleNamespace(site=site, x=int(x) / dbu, y=int(y) / dbu, length=int(count) * int(step) / dbu))

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        axis, start, count, step, layers = match.groups()
        for layer in layers.split():
            design.tracks[(layer, axis)].append((int(start), int(count), int(step)))

    for tokens in statements(section(text, "COMPONENTS")):
        component = SimpleNamespace(name=tokens[1], master=tokens[2], status=None, location=None, orient=None)
        for index, token in enumerate(tokens):
            if token in PLACED and tokens[index + 1] == "(":
                component.status = token
                component.location = (float(tokens[index + 2]) / dbu, float(tokens[index + 3]) / dbu)
                component.orient = tokens[index + 5]
        design.components[component.name] = component

    for tokens in statements(section(text, "PINS")):
        pin = SimpleNamespace(name=tokens[1], net=None, direction="INPUT", use="SIGNAL", layers=[], location=None)
        for index, token in enumerate(tokens):
            if token == "NET":
                pin.net = tokens[index + 1]
            elif token == "DIRECTION":
                pin.direction = tokens[index + 1]
            elif token == "USE":
                pin.use = tokens[index + 1]
            elif token == "LAYER":
                pin.layers.append(tokens[index + 1])
            elif token in PLACED and tokens[index + 1] == "(":
                pin.location = (float(tokens[index + 2]) / dbu, float(tokens[index + 3]) / dbu)
        design.pins[pin.name] = pin

    for tokens in statements(section(text, "BLOCKAGES")):
        kind = tokens[1]
        layer = tokens[2] if kind == "LAYER" else None
        soft = "SOFT" in tokens or "COMPONENT" in tokens
        corners = points(tokens)
        for first, second in zip(corners[0::2], corners[1::2]):
            rect = (first[0] / dbu, first[1] / dbu, second[0] / dbu, second[1] / dbu)
            design.blockages.append(SimpleNamespace(kind=kind, layer=layer, soft=soft, rect=rect))

    for tokens in statements(section(text, "VIAS")):
        design.def_vias[tokens[1]] = tokens[2:]

    for tokens in statements(section(text, "NETS")):
        connections, index = [], 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        design.nets[tokens[1]] = connections
    design.special = list(wiring(section(text, "SPECIALNETS"), dbu, True))
    design.signal = list(wiring(section(text, "NETS"), dbu, False))
    return design


def wiring(text, dbu, special):
    """(net, layer, width, points, via) for each routed path of a nets section."""
    for tokens in statements(text):
        net, index = tokens[1], 2
        while index < len(tokens):
            if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                index += 1
                continue
            layer = tokens[index + 1]
            index += 2
            width = 0.0
            if special and index < len(tokens) and tokens[index].isdigit():
                width = int(tokens[index]) / dbu
                index += 1
            path = []
            while index < len(tokens) and tokens[index] != "NEW" and not (
                    tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "PROPERTY")):
                path.append(tokens[index])
                index += 1
            corners = [(x / dbu, y / dbu) for x, y in points(path)]
            names = [token for token in path if token not in SHAPE_WORDS and token not in ("(", ")", "*")
                     and not re.match(r"^-?\d+$", token)]
            yield net, layer, width, corners, names[-1] if names else None


def via_shapes(design, kit, name):
    """(layer, rect) of a via, from the DEF's VIAS or a LEF, centred on its point."""
    if name in kit.vias:
        return kit.vias[name]
    tokens = design.def_vias.get(name)
    if not tokens:
        return []
    fields, index = {}, 0
    while index < len(tokens):
        if tokens[index] == "+":
            key, values = tokens[index + 1], []
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            fields.setdefault(key, []).append(values)
        else:
            index += 1
    dbu = design.dbu
    if "VIARULE" not in fields:
        found = []
        for values in fields.get("RECT", []):
            corners = points(values[1:])
            found.append((values[0], (corners[0][0] / dbu, corners[0][1] / dbu, corners[1][0] / dbu, corners[1][1] / dbu)))
        return found
    cut_x, cut_y = (int(v) / dbu for v in fields["CUTSIZE"][0])
    bottom, _, top = fields["LAYERS"][0]
    space_x, space_y = (int(v) / dbu for v in fields["CUTSPACING"][0])
    bottom_x, bottom_y, top_x, top_y = (int(v) / dbu for v in fields["ENCLOSURE"][0])
    rows, columns = (int(v) for v in fields.get("ROWCOL", [["1", "1"]])[0])
    origin_x, origin_y = (int(v) / dbu for v in fields.get("ORIGIN", [["0", "0"]])[0])
    offsets = [int(v) / dbu for v in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    found = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                          (top, top_x, top_y, offsets[2], offsets[3])):
        x, y = origin_x + shift_x, origin_y + shift_y
        found.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)))
    return found


# Geometry

def box_of(component, kit):
    width, height = kit.macros[component.master].size
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component.location
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3], 0.0)


def side_of(location, die, tolerance=0.5):
    x, y = location
    for side, distance in (("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)):
        if abs(distance) <= tolerance:
            return side
    return "inside"


def is_macro(component, kit):
    master = kit.macros.get(component.master)
    return master is not None and master.kind in ("BLOCK", "RING", "PAD")


def bare_name(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def read_config(path):
    """The plain NAME = value settings of a level's config.mk."""
    settings = {}
    for line in open(path) if path else []:
        included = re.match(r"^\s*include\s+.*/\.\./(\w+)/config\.mk\s*$", line)
        if included:
            settings.update(read_config(Path(path).parent.parent / included.group(1) / "config.mk"))
            continue
        match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# asb_top

def check_top(report, design, kit, settings, level):
    grade = level != "asb_top"
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"{width:.3f} x {height:.3f} um, {width / height:.4f} east-west to north-south (5:4 is {ASPECT})")

    # Row of slices and channels
    slices = sorted((c for c in design.components.values() if c.master == SLICE_MASTER and c.location),
                    key=lambda c: c.location[0])
    report.check("slices", len(slices) == 4, f"{len(slices)} placed instances of {SLICE_MASTER}")
    if len(slices) != 4:
        return
    boxes = [box_of(c, kit) for c in slices]
    report.check("slice_row", len({round(box[1], 3) for box in boxes}) == 1,
                 "bottoms at " + ", ".join(f"{box[1]:.3f}" for box in boxes) + " um")
    report.check("slice_orientation", all(c.orient in ("N", "FN") for c in slices),
                 "orientations " + ", ".join(c.orient for c in slices) + " (R0 or MY keeps the pins south and north)")
    channels = [second[0] - first[2] for first, second in zip(boxes, boxes[1:])]
    report.check("channels", all(0 < channel <= CHANNEL_MAX for channel in channels),
                 ", ".join(f"{channel:.3f}" for channel in channels) + f" um (at most {CHANNEL_MAX})")
    row = (boxes[0][0], boxes[0][1], boxes[-1][2], boxes[0][3])
    south, north = row[1] - die[1], die[3] - row[3]
    south_plan = float(settings.get("ASB_SOUTH_SPINE", 0))
    north_plan = float(settings.get("ASB_NORTH_SPINE", 0))
    report.check("spines", south >= south_plan - SPINE_TOLERANCE and north >= north_plan - SPINE_TOLERANCE,
                 f"south {south:.3f} um (plan {south_plan:g}), north {north:.3f} um (plan {north_plan:g})")

    # Staging macros, upright in the middle of the north spine
    staging = [c for c in design.components.values() if c.master == STAGING_MASTER and c.location]
    staging_boxes = [box_of(c, kit) for c in staging]
    centre = sum(box[0] + box[2] for box in staging_boxes) / (2 * len(staging_boxes)) if staging else 0.0
    report.check("staging_macros", len(staging) == 2 and all(c.orient in ("N", "FN") for c in staging)
                 and all(box[1] >= row[3] for box in staging_boxes)
                 and (grade or abs(centre - (die[0] + die[2]) / 2) <= STAGING_CENTRE_MAX * width),
                 f"{len(staging)} of {STAGING_MASTER}, orientations " + ", ".join(c.orient for c in staging)
                 + f", centred {centre - (die[0] + die[2]) / 2:+.3f} um from the middle, bottoms at "
                 + ", ".join(f"{box[1]:.3f}" for box in staging_boxes) + f" um over the row top at {row[3]:.3f}")
    turned = [c.name for c in design.components.values() if is_macro(c, kit) and c.orient not in UPRIGHT]
    report.check("macro_orientation", not turned, f"{len(turned)} macros turned off their upright pin edge {turned[:3]}")

    # Keep-outs
    halo = float(settings.get("ASB_HALO", 0))
    keepout = (die[0], row[1] - halo, die[2], row[3] + halo)
    macro_boxes = [box_of(c, kit) for c in design.components.values() if is_macro(c, kit) and c.location]
    cells = [(c.name, box_of(c, kit)) for c in design.components.values()
             if c.location and not is_macro(c, kit) and c.master in kit.macros]
    inside = [name for name, box in cells if overlaps(box, keepout)]
    report.check("keepout_row", not inside, f"{len(inside)} of {len(cells)} cells over the row of slices or its halo {inside[:3]}")
    near = [name for name, box in cells if any(gap(box, macro) < halo - 1e-6 for macro in macro_boxes)]
    report.check("keepout_halo", not near, f"{len(near)} cells within {halo:g} um of a macro {near[:3]}")
    rows = [r for r in design.rows if keepout[1] - 1e-6 < r.y < keepout[3] - 1e-6]
    report.check("keepout_rows", not rows, f"{len(rows)} rows over the row of slices")
    blocked = any(b.kind == "PLACEMENT" and not b.soft and b.rect[0] <= row[0] and b.rect[1] <= row[1]
                  and b.rect[2] >= row[2] and b.rect[3] >= row[3] for b in design.blockages)
    report.check("keepout_blockage", blocked, "a hard placement blockage " + ("covers" if blocked else "does not cover")
                 + " the row of slices")

    # Pin sides
    wrong, unplaced, west_layers = [], [], set()
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.location is None:
            unplaced.append(pin.name)
            continue
        sides = GRADE_TOP_SIDES if grade else TOP_SIDES
        wanted = next((want for pattern, want in sides if re.search(pattern, bare_name(pin.name))), None)
        side = side_of(pin.location, die)
        if wanted and side != wanted:
            wrong.append(f"{pin.name} {side}")
        if grade and wanted == "north" and pin.location[0] > (die[0] + die[2]) / 2:
            wrong.append(f"{pin.name} in the east half of the north edge")
        if wanted == "west":
            west_layers.update(pin.layers)
            if not die[1] <= pin.location[1] <= row[1]:
                wrong.append(f"{pin.name} outside the south spine")
    report.check("pins_placed", not unplaced, f"{len(unplaced)} signal pins unplaced {unplaced[:3]}")
    report.check("pin_sides", not wrong, f"{len(wrong)} pins off their side {wrong[:3]}")
    report.check("west_pin_layers", bool(west_layers) and west_layers <= WEST_LAYERS,
                 "west pins on " + (", ".join(sorted(west_layers)) or "no layer"))
    clock = design.pins.get("core_clk")
    if clock and clock.location:
        offset = clock.location[0] - (die[0] + die[2]) / 2
        report.check("clock_pin", side_of(clock.location, die) == "south" and abs(offset) <= CLOCK_OFFSET_MAX,
                     f"core_clk on the {side_of(clock.location, die)} edge, {offset:+.3f} um from its middle")
    else:
        report.check("clock_pin", False, "core_clk is not placed")

    check_layers(report, design, kit, settings, level)
    check_reserved(report, design, kit)


def check_layers(report, design, kit, settings, level):
    top = TOP_LAYER[level]
    report.check(f"{level}_routing_setting", settings.get("MAX_ROUTING_LAYER") == top,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')} (wanted {top})")
    limit = routing_index(kit, top)
    wiring = design.signal + (design.special if BASE_LEVEL[level] == "asb_slice" else [])
    high = {layer for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") or BASE_LEVEL[level] == "asb_slice"
            for layer in pin.layers if routing_index(kit, layer) > limit}
    high |= {layer for _, layer, _, _, _ in wiring if routing_index(kit, layer) > limit}
    report.check(f"{level}_routing_layers", not high, f"pins or wires above {top}: {sorted(high)}")


def check_reserved(report, design, kit):
    """Every third M7 track stays out of the grid, blocked, and free of our shapes."""
    dbu, die = design.dbu, design.die
    layer = next(layer for layer in kit.layers if layer.name == RESERVED_LAYER)
    pitch = int(round(layer.pitch * dbu))
    present = {start + index * step for start, count, step in design.tracks.get((RESERVED_LAYER, "X"), [])
               for index in range(count)}
    if not present:
        report.check("m7_tracks", False, "the DEF has no M7 tracks")
        return
    origin = min(present)
    grid = list(range(origin, int(round(die[2] * dbu)) + 1, pitch))
    missing = [x for x in grid if x not in present]
    phases = {(x - origin) // pitch % 3 for x in missing}
    every_third = len(phases) == 1 and all((x - origin) // pitch % 3 not in phases for x in present) \
        and len(missing) >= len(grid) // 3 - 1
    report.check("m7_tracks", every_third,
                 f"{len(present)} of {len(grid)} M7 tracks in the grid, {len(missing)} left out"
                 + (", every third" if every_third else ", not every third"))
    if not missing:
        return

    # A blockage over the centre line of each one, the full height of the die
    half = layer.width * dbu / 2
    blocks = sorted((b.rect[0] * dbu, b.rect[2] * dbu) for b in design.blockages if b.kind == "LAYER"
                    and b.layer == RESERVED_LAYER and b.rect[1] <= die[1] + 1e-3 and b.rect[3] >= die[3] - 1e-3)
    starts = [low for low, _ in blocks]
    unblocked = 0
    for x in missing:
        position = bisect.bisect_right(starts, x) - 1
        if position < 0 or blocks[position][1] < x:
            unblocked += 1
    report.check("m7_blockages", unblocked == 0, f"{len(missing) - unblocked} of {len(missing)} reserved M7 tracks blocked over the die")

    # No wire or via square on M7 within a spacing of a wire on a reserved track
    clear = (half + layer.spacing * dbu) - 1
    shapes = []
    for net, name, width, corners, via in design.special + design.signal:
        if name == RESERVED_LAYER and len(corners) >= 2:
            xs = [x * dbu for x, _ in corners]
            half_width = (width * dbu if width else layer.width * dbu) / 2
            shapes.append((net, min(xs) - half_width, max(xs) + half_width))
        if via and corners:
            for via_layer, rect in via_shapes(design, kit, via):
                if via_layer == RESERVED_LAYER:
                    shapes.append((net, (corners[-1][0] + rect[0]) * dbu, (corners[-1][0] + rect[2]) * dbu))
    hits = []
    for net, low, high in shapes:
        position = bisect.bisect_left(missing, low - clear)
        if position < len(missing) and missing[position] <= high + clear:
            hits.append(f"{net} at x {missing[position] / dbu:.3f}")
    report.check("m7_reserved_free", not hits, f"{len(shapes)} M7 shapes, {len(hits)} on or beside a reserved track {hits[:3]}")


# asb_slice

def check_slice(report, design, kit, settings, level):
    macros = [c for c in design.components.values() if is_macro(c, kit) and c.location]
    macro_boxes = [box_of(c, kit) for c in macros]
    row_boxes = [(r.x, r.y, r.x + r.length, r.y + kit.sites.get(r.site, (0.0, 0.0))[1]) for r in design.rows]
    every = row_boxes + macro_boxes
    core = (min(b[0] for b in every), min(b[1] for b in every), max(b[2] for b in every), max(b[3] for b in every))
    used = sum(kit.macros[c.master].size[0] * kit.macros[c.master].size[1] for c in design.components.values()
               if c.location and c.master in kit.macros and not re.match(r"^(FILLER|DECAP)", c.master))
    utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    if level == "asb_slice":
        report.check("slice_utilization", abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{utilization:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core"
                     f" (target {SLICE_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g})")
    else:
        report.check("slice_utilization", utilization <= GRADE_SLICE_UTILIZATION_MAX,
                     f"{utilization:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core"
                     f" (at most {GRADE_SLICE_UTILIZATION_MAX:g} at the released outline)")
    turned = [c.name for c in macros if c.orient not in UPRIGHT]
    report.check("slice_macro_orientation", not turned, f"{len(macros)} macros, {len(turned)} turned off their upright pin edge")

    die, wrong, clock = design.die, [], None
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.location is None:
            continue
        wanted = next(want for pattern, want in SLICE_SIDES if re.search(pattern, bare_name(pin.name)))
        side = side_of(pin.location, die)
        if side != wanted:
            wrong.append(f"{pin.name} {side}")
        if pin.name == "core_clk":
            clock = pin.location[0] - (die[0] + die[2]) / 2
    report.check("slice_pin_sides", not wrong, f"{len(wrong)} pins off their side {wrong[:3]}")
    report.check("slice_clock_pin", clock is not None and abs(clock) <= CLOCK_OFFSET_MAX,
                 "core_clk is not placed" if clock is None else f"core_clk {clock:+.3f} um from the middle of the south edge")
    check_layers(report, design, kit, settings, level)


# Scan chains

def check_scan(report, design, kit, level):
    """Each chain runs from scan_in[i] to scan_out[i] within one clock domain."""
    components = design.components
    drivers, loads, pin_net = {}, collections.defaultdict(list), {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                driving = design.pins.get(pin, SimpleNamespace(direction="INPUT")).direction == "INPUT"
            else:
                master = kit.macros.get(components[instance].master) if instance in components else None
                driving = master is not None and master.pins.get(pin) == "OUTPUT"
            if driving:
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master_of(instance):
        return kit.macros.get(components[instance].master, SimpleNamespace(pins={}))

    def clock_domain(instance, clock_pin):
        """The clock port that an instance's clock pin traces back to, through buffers and gates."""
        net = pin_net.get((instance, clock_pin))
        for _ in range(64):
            source = drivers.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = [pin for pin, direction in master_of(source[0]).pins.items()
                      if direction == "INPUT" and pin in ("A", "CLK")]
            if not inputs:
                return None
            net = pin_net.get((source[0], inputs[0]))
        return None

    def is_buffer(instance, pin):
        master = master_of(instance)
        outputs = [p for p, direction in master.pins.items() if direction == "OUTPUT"]
        inputs = [p for p, direction in master.pins.items() if direction == "INPUT"]
        return pin == "A" and inputs == ["A"] and len(outputs) == 1

    def successors(net):
        """Scan inputs, slice scan inputs and scan outputs that a net reaches through buffers alone."""
        found, queue, seen = [], [net], set()
        while queue and len(seen) < 64:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((instance, pin))
                elif pin == "SI" or (components[instance].master == SLICE_MASTER and pin.startswith("scan_in")):
                    found.append((instance, pin))
                elif is_buffer(instance, pin):
                    output = next(p for p, d in master_of(instance).pins.items() if d == "OUTPUT")
                    queue.append(pin_net.get((instance, output)))
        return found

    def step(instance, pin):
        """The net a chain leaves an element on, and the element's clock."""
        if pin == "SI":
            output = next(p for p, d in master_of(instance).pins.items() if d == "OUTPUT")
            return pin_net.get((instance, output)), clock_domain(instance, "CLK")
        return pin_net.get((instance, pin.replace("scan_in", "scan_out"))), clock_domain(instance, "core_clk")

    ports = sorted((name for name in design.pins if re.match(r"^scan_in\[\d+\]$", name)),
                   key=lambda name: int(re.search(r"\d+", name).group()))

    # Until the chains are stitched every scan output is tied off.
    def tied(port):
        source = drivers.get(design.pins[port].net) if port in design.pins else None
        return source is None or (source[0] != "PIN" and components[source[0]].master.startswith("TIE"))

    if all(tied(port.replace("scan_in", "scan_out")) for port in ports):
        report.skip(f"{level}_scan", "every scan output is tied off, so the chains are not stitched yet and not judged")
        return
    chains = []
    for port in ports:
        net, clocks, seen, end = design.pins[port].net, set(), set(), None
        while net is not None and net not in seen:
            seen.add(net)
            found = successors(net)
            if len(found) != 1:
                end = f"{len(found)} successors" if found else None
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            net, clock = step(instance, pin)
            clocks.add(clock)
        chains.append((port, end, clocks))
    broken = [f"{port} ends at {end}" for port, end, _ in chains if end != port.replace("scan_in", "scan_out")]
    mixed = [f"{port} {sorted(clocks)}" for port, _, clocks in chains if len(clocks) > 1]
    domains = collections.Counter(next(iter(clocks)) for _, _, clocks in chains if len(clocks) == 1)
    report.check(f"{level}_scan_chains", not broken, f"{len(chains)} chains, {len(broken)} broken {broken[:3]}")
    report.check(f"{level}_scan_domains", not mixed,
                 "chains per domain: " + ", ".join(f"{clock} {count}" for clock, count in sorted(domains.items()))
                 + (f"; mixed {mixed[:3]}" if mixed else ""))


def kit_lefs(design, extra, level):
    """The technology and cell LEFs of the kit, and a LEF for each macro that the DEF places."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    paths = [platform / "asap7_tech_1x_201209.lef"] + [platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
    paths += [Path(path) for path in extra]
    kit = read_lefs(paths)
    for master in sorted({component.master for component in design.components.values()} - kit.macros.keys()):
        found = [path for path in (Path(SLICE_VIEWS.get(level, "build/asb_slice/abstract")) / f"{master}.lef", platform / f"{master}.lef") if path.exists()]
        if found:
            kit.macros.update(read_lefs([found[0]]).macros)
    return kit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER), help="level to check")
    parser.add_argument("--stage", default="3_place", help="flow stage whose DEF is read (default 3_place)")
    parser.add_argument("--def", dest="def_file", help="DEF to read in place of the stage's")
    parser.add_argument("--config", help="level settings in place of flow/LEVEL/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, also read")
    args = parser.parse_args()

    def_file = Path(args.def_file or f"build/{args.level}/results/asap7/{args.level}/base/{args.stage}.def")
    config = Path(args.config or f"flow/{args.level}/config.mk")
    report = Report()
    for path in (def_file, config):
        if not path.exists():
            report.check("inputs", False, f"{path} is missing")
            print(f"{report.passed} passed, {report.failed} failed")
            return 1

    design = read_def(def_file)
    kit = kit_lefs(design, args.lef, args.level)
    unknown = sorted({c.master for c in design.components.values()} - kit.macros.keys())
    report.check("views", not unknown, f"{len(unknown)} masters without a LEF {unknown[:3]}")
    settings = read_config(config)
    if BASE_LEVEL[args.level] == "asb_top":
        check_top(report, design, kit, settings, args.level)
    else:
        check_slice(report, design, kit, settings, args.level)
    check_scan(report, design, kit, args.level)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
