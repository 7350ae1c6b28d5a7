#!/usr/bin/env python3
"""Pin order of a layout: the edge, layer and place along the edge of every signal port, from its DEF."""

import argparse
import re
import sys
from pathlib import Path

from def_reader import DefError, read_def
from pin_order_check import read_order

# West to east along the north and south edges, south to north along the others
EDGES = ["west", "north", "east", "south"]


class PinError(Exception):
    pass


def touches(rect, edge, die):
    x0, y0, x1, y1 = rect
    return {"north": y1 >= die[3], "south": y0 <= die[1], "east": x1 >= die[2], "west": x0 <= die[0]}[edge]


def table(design):
    if design.die is None:
        raise PinError(f"{design.path} has no DIEAREA")
    signals = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signals:
        raise PinError(f"{design.path} has no signal pins")
    rows = []
    for pin in signals:
        if not pin.shapes:
            raise PinError(f"{pin.name} is not placed")
        edges = {edge for edge in EDGES for _, rect in pin.shapes if touches(rect, edge, design.die)}
        if len(edges) != 1:
            raise PinError(f"{pin.name} is on {' and '.join(sorted(edges)) or 'no edge'}")
        edge = edges.pop()
        layers = {layer for layer, _ in pin.shapes}
        if len(layers) != 1:
            raise PinError(f"{pin.name} has shapes on {', '.join(sorted(layers))}")
        along = 0 if edge in ("north", "south") else 1
        centre = sum(rect[along] + rect[along + 2] for _, rect in pin.shapes) / (2 * len(pin.shapes))
        rows.append((edge, layers.pop(), centre / design.dbu, pin.name))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[2], row[3]))
    return rows


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def agree(rows, order_path):
    """Misses of the table against a written order of some of its pins."""
    written = read_order(order_path)
    found = {row[3]: row for row in rows}
    misses = []
    for entry in written:
        row = found.get(entry["pin"])
        if row is None:
            misses.append(f"{entry['pin']} is not in the layout")
        elif (row[0], row[1]) != (entry["edge"], entry["layer"]):
            misses.append(f"{entry['pin']} is {row[1]} on the {row[0]} edge, not {entry['layer']} on the {entry['edge']}")
    listed = {entry["pin"] for entry in written}
    buses = {bus(name) for name in listed}
    misses += [f"{row[3]} is not in the written order" for row in rows
               if bus(row[3]) in buses and row[3] not in listed]
    for edge in EDGES:
        sequence = [row[3] for row in rows if row[0] == edge and row[3] in listed]
        expected = [entry["pin"] for entry in written if entry["edge"] == edge and entry["pin"] in sequence]
        for place, (want, got) in enumerate(zip(expected, sequence)):
            if want != got:
                misses.append(f"{edge} edge, place {place} of the written pins: {got} stands where {want} is written")
                break
    return len(written), misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--order", help="written pin order that the table must agree with")
    parser.add_argument("--out", required=True, help="pin table (tab-separated)")
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    try:
        design = read_def(args.def_file, ("PINS",))
        rows = table(design)
        if args.order:
            count, misses = agree(rows, args.order)
            if misses:
                for miss in misses[:20]:
                    print(f"  {miss}")
                raise PinError(f"{len(misses)} misses against {args.order}")
    except (OSError, ValueError, DefError, PinError) as error:
        print(f"PIN TABLE FAIL: {error}")
        return 1

    lines = [f"# {design.name} pins, from {args.def_file}",
             "# position in um from the west end of the north and south edges, and the south end of the others",
             "edge\tlayer\tposition\tport"]
    lines += [f"{edge}\t{layer}\t{position:.3f}\t{name}" for edge, layer, position, name in rows]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{sum(row[0] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"PIN TABLE: {len(rows)} signal pins ({counts})" +
          (f", {count} of them in the order of {args.order}" if args.order else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
