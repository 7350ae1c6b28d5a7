#!/usr/bin/env python3
"""Edge, layer and order of the pins that a written pin order lists, in a DEF."""

import argparse
import fnmatch
import sys

from def_reader import DefError, finish, read_def

COLUMNS = ["index", "edge", "layer", "group", "pin"]
EDGES = ["north", "south", "east", "west"]
LISTED = 10


def read_order(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise ValueError(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS) or fields[0] != str(len(rows)) or fields[1] not in EDGES:
                raise ValueError(f"{path}:{number}: line not read: {line.strip()}")
            rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        raise ValueError(f"{path}: no pins listed")
    names = [row["pin"] for row in rows]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a pin is listed twice")
    return rows


def on_edge(rect, edge, die):
    x0, y0, x1, y1 = rect
    return {"north": y1 >= die[3], "south": y0 <= die[1], "east": x1 >= die[2], "west": x0 <= die[0]}[edge]


def where(pin, die):
    if not pin.shapes:
        return "unplaced"
    layers = sorted({layer for layer, _ in pin.shapes})
    edges = [edge for edge in EDGES if any(on_edge(rect, edge, die) for _, rect in pin.shapes)]
    return f"{'/'.join(layers)} on the {'/'.join(edges) or 'inside'}"


def check(args):
    try:
        rows = read_order(args.order)
        design = read_def(args.def_file, ("PINS",))
    except (OSError, ValueError, DefError) as error:
        return [f"PIN ORDER FAIL: {error}"]
    if design.die is None:
        return [f"PIN ORDER FAIL: {args.def_file} has no DIEAREA"]
    dbu = design.dbu

    # Edge and layer of each listed pin
    misses = []
    positions = {}
    for row in rows:
        pin = design.pins.get(row["pin"])
        if pin is None:
            misses.append(f"{row['pin']} is not in the DEF")
            continue
        edge, layer = row["edge"], row["layer"]
        touching = [rect for shape_layer, rect in pin.shapes if on_edge(rect, edge, design.die)]
        if not touching or any(shape_layer != layer for shape_layer, _ in pin.shapes):
            misses.append(f"{row['pin']} is {where(pin, design.die)}, not {layer} on the {edge} edge")
            continue
        along = 0 if edge in ("north", "south") else 1
        positions[row["pin"]] = sum(rect[along] + rect[along + 2] for rect in touching) / (2 * len(touching))

    listed = {row["pin"] for row in rows}
    unlisted = sorted(name for name in design.pins if fnmatch.fnmatchcase(name, args.pattern) and name not in listed)
    for name in unlisted:
        misses.append(f"{name} is not in the list")

    # Order along each edge
    order_misses = 0
    for edge in EDGES:
        written = [row["pin"] for row in rows if row["edge"] == edge and row["pin"] in positions]
        placed = sorted(written, key=lambda name: positions[name])
        for index, (expected, found) in enumerate(zip(written, placed)):
            if expected != found:
                order_misses += 1
                if order_misses <= LISTED:
                    misses.append(f"{edge} edge place {index}: {found} stands where the list has {expected}")
        coincident = len(written) - len({positions[name] for name in written})
        if coincident:
            misses.append(f"{coincident} pins of the {edge} edge share a place with another")

    lines = [f"{args.def_file}: {len(design.pins):,} pins, die {design.die[2] / dbu:g} x {design.die[3] / dbu:g} um",
             f"{args.order}: {len(rows)} pins listed", ""]

    # Pitch and span of each group
    groups = []
    for row in rows:
        if not groups or groups[-1][0] != (row["group"], row["edge"], row["layer"]):
            groups.append(((row["group"], row["edge"], row["layer"]), []))
        groups[-1][1].append(row["pin"])
    lines.append(f"  {'group':8} {'edge':6} {'layer':5} {'pins':>5} {'placed':>6} {'from um':>9} {'to um':>9} "
                 f"{'pitch um':>16}")
    for (group, edge, layer), names in groups:
        found = sorted(positions[name] / dbu for name in names if name in positions)
        pitches = [second - first for first, second in zip(found, found[1:])]
        span = f"{found[0]:9.3f} {found[-1]:9.3f}" if found else f"{'-':>9} {'-':>9}"
        pitch = f"{min(pitches):7.3f} to {max(pitches):5.3f}" if pitches else f"{'-':>16}"
        lines.append(f"  {group:8} {edge:6} {layer:5} {len(names):5} {len(found):6} {span} {pitch}")
    lines.append("")

    lines += [f"  {miss}" for miss in misses[:LISTED * 2]]
    if len(misses) > LISTED * 2:
        lines.append(f"  ... and {len(misses) - LISTED * 2:,} more")
    if order_misses > LISTED:
        lines.append(f"  {order_misses:,} pins out of order in all")
    if misses:
        lines.append(f"PIN ORDER FAIL: {len(rows) - len(positions)} of {len(rows)} pins off their edge or layer, "
                     f"{order_misses} out of order, {len(unlisted)} {args.pattern} pins not listed")
    else:
        lines.append(f"PIN ORDER PASS: {len(rows)} pins on their edges and layers in the written order")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's final DEF")
    parser.add_argument("--order", required=True, help="the written pin order (tab-separated)")
    parser.add_argument("--pattern", default="mig_*", help="pins that must all be listed")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    return finish(check(args), args.out, "PIN ORDER PASS")


if __name__ == "__main__":
    sys.exit(main())
