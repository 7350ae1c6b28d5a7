#!/usr/bin/env python3
"""Placed cells of a level by origin, from its final DEF."""

import argparse
import re
import sys

from def_reader import DefError, read_def

# Instance names that the layout steps give their cells, and the kit's
# physical-only masters. Everything else comes from synthesis.
ORIGINS = [
    ("blocks and macros", "master", re.compile(r"^(?!.*_ASAP7_75t_S?[LR]$)")),
    ("fill and decap", "master", re.compile(r"^(FILLER|DECAP)")),
    ("taps and end caps", "master", re.compile(r"^TAPCELL")),
    ("ties", "master", re.compile(r"^TIE(HI|LO)")),
    ("clock tree", "name", re.compile(r"^(clkbuf|clkload|clkinv|cts_|slice_clock)")),
    ("hold repair", "name", re.compile(r"^hold\d")),
    ("setup repair", "name", re.compile(r"^(rebuffer|split|clone|remap|gate_clone)\d")),
    ("design repair", "name", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d")),
    ("port buffers", "name", re.compile(r"^(input|output|port_buffer)\d*$")),
]
SYNTHESIZED = "synthesis"
LAYOUT_NAME = re.compile(r"^[a-z_]+\d+$")


def read_components(path):
    try:
        design = read_def(path, ("COMPONENTS",))
    except (OSError, DefError) as error:
        sys.exit(f"CELL BREAKDOWN FAIL: {error}")
    return [(name, component.master) for name, component in design.components.items()]


def origin(name, master):
    for label, field, pattern in ORIGINS:
        if pattern.search(master if field == "master" else name):
            return label
    # A plain lower-case name with a number that no rule knows is a step's own
    # cell, which must not pass as synthesized logic.
    if LAYOUT_NAME.match(name) and not name.startswith("_"):
        return None
    return SYNTHESIZED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="LEVEL=DEF pairs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order = [SYNTHESIZED] + [label for label, _, _ in ORIGINS]
    lines = []
    for pair in args.defs:
        level, _, path = pair.partition("=")
        components = read_components(path)
        counts = dict.fromkeys(order, 0)
        unknown = []
        for name, master in components:
            label = origin(name, master)
            if label is None:
                unknown.append(name)
            else:
                counts[label] += 1
        if unknown:
            sys.exit(f"CELL BREAKDOWN FAIL: {level} has {len(unknown)} cells of no known origin, such as {unknown[:5]}")
        placed = sum(counts.values()) - counts["fill and decap"] - counts["blocks and macros"]
        lines.append(f"{level}: {placed} placed standard cells, fill and decap aside")
        for label in order:
            counted = label not in ("fill and decap", "blocks and macros")
            note = f"{100.0 * counts[label] / placed:5.1f}%" if counted else "     -"
            lines.append(f"  {label:15s} {counts[label]:7d} {note}")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print("CELL BREAKDOWN PASS")


if __name__ == "__main__":
    main()
