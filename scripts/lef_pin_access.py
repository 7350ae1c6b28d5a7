#!/usr/bin/env python3
"""Open a block's abstract at its signal pins, so that the level above can reach them from outside."""

# The abstract keeps the real shapes near the edges as obstructions, the
# pins' own metal among them, and a router finds no access to a pin that an
# obstruction covers. Each obstruction on a pin's layer loses the pin's
# rectangle and keeps the rest, which is the pin's own wire going inwards.
# Other nets keep their spacing from the pin, so only its own metal is cut.

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", re.M)


class LefError(Exception):
    pass


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(rect, cut):
    """Parts of rect outside cut, as at most four rectangles."""
    x0, y0, x1, y1 = rect
    parts = []
    if cut[0] > x0:
        parts.append((x0, y0, cut[0], y1))
    if cut[2] < x1:
        parts.append((cut[2], y0, x1, y1))
    left, right = max(x0, cut[0]), min(x1, cut[2])
    if cut[1] > y0:
        parts.append((left, y0, right, cut[1]))
    if cut[3] < y1:
        parts.append((left, cut[3], right, y1))
    return parts


def layered(body):
    """{layer: [rect]} of a PORT or OBS body."""
    shapes = {}
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            shapes.setdefault(layer, [])
        match = RECT.match(line)
        if match:
            if layer is None:
                raise LefError("a RECT before any LAYER")
            shapes[layer].append(tuple(float(value) for value in match.groups()))
    return shapes


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def open_pins(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise LefError("no SIZE in the macro")
    width, height = float(size.group(1)), float(size.group(2))
    section = re.search(r"^(\s*)OBS\n(.*?)^\1END\n", text, re.S | re.M)
    if not section:
        raise LefError("no OBS section")
    obstructions = layered(section.group(2))

    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        pins[name] = layered(body)
    if not pins:
        raise LefError("no signal pins")

    cut = 0
    for name, shapes in pins.items():
        on_edge = False
        for layer, rects in shapes.items():
            for rect in rects:
                on_edge |= rect[0] <= 0 or rect[1] <= 0 or rect[2] >= width or rect[3] >= height
                kept = []
                for obstruction in obstructions.get(layer, []):
                    if overlap(obstruction, rect):
                        kept += subtract(obstruction, rect)
                        cut += 1
                    else:
                        kept.append(obstruction)
                if layer in obstructions:
                    obstructions[layer] = kept
        if not on_edge:
            raise LefError(f"pin {name} does not reach the outline")

    # Every pin is now clear on its own layer.
    for name, shapes in pins.items():
        for layer, rects in shapes.items():
            if any(overlap(rect, obstruction) for rect in rects for obstruction in obstructions.get(layer, [])):
                raise LefError(f"pin {name} is still under an obstruction on {layer}")

    indent = section.group(1)
    lines = [f"{indent}OBS"]
    for layer, rects in obstructions.items():
        lines.append(f"{indent}  LAYER {layer} ;")
        lines += [f"{indent}    RECT {' '.join(number(value) for value in rect)} ;" for rect in rects]
    lines.append(f"{indent}END")
    opened = text[:section.start()] + "\n".join(lines) + "\n" + text[section.end():]
    return opened, len(pins), cut


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--out", required=True, help="the abstract opened at its pins")
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    try:
        opened, pins, cut = open_pins(Path(args.lef).read_text())
    except (OSError, LefError) as error:
        print(f"LEF PIN ACCESS FAIL: {args.lef}: {error}")
        return 1
    out.write_text(opened)
    print(f"LEF PIN ACCESS: {pins} signal pins clear on their layers, {cut} obstructions cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
