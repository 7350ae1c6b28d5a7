#!/usr/bin/env python3
"""Open the slice's abstract around its signal pins, so that the top can reach them."""

# The abstract blocks every layer that the slice uses over the whole outline,
# and a little beyond it, which covers the pins too: the router then finds no
# access point on any of them. On the pins' layer, a strip along each edge
# with pins takes the slice's real shapes instead, from a second abstract of
# the same layout, without the pins and their own wires. A wire can then
# reach each pin along its layer from outside the outline.

import argparse
import re
import sys

STRIP = 0.2


def fail(message):
    sys.exit(f"abstract_pins: {message}")


def macro_size(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("no SIZE in the macro")
    return float(size.group(1)), float(size.group(2))


def obstruction(text):
    found = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not found:
        fail("no OBS section")
    layers = {}
    layer = None
    for line in found.group(1).splitlines():
        match = re.match(r"\s+LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
        match = re.match(r"\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            layers[layer].append(tuple(map(float, match.groups())))
    return found, layers


def signal_pins(text, height):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s+LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                box = tuple(map(float, match.groups()))
                if box[1] > 1e-6 and box[3] < height - 1e-6:
                    fail(f"pin {name} is on neither the south nor the north edge")
                pins.setdefault(layer, []).append(box)
    if not pins:
        fail("no signal pins found")
    return pins


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# A real shape on a pin's track loses the pin's length. Any other overlap with
# a pin would need a general cut, which no slice has needed.
def without_pins(box, pins):
    pieces = [box]
    for pin in pins:
        kept = []
        for piece in pieces:
            if not overlaps(piece, pin):
                kept.append(piece)
                continue
            if abs(piece[0] - pin[0]) > 1e-6 or abs(piece[2] - pin[2]) > 1e-6:
                fail(f"shape {piece} overlaps pin {pin} off its track")
            if piece[1] < pin[1]:
                kept.append((piece[0], piece[1], piece[2], pin[1]))
            if piece[3] > pin[3]:
                kept.append((piece[0], pin[3], piece[2], piece[3]))
        pieces = kept
    return pieces


# A real shape that runs on from a pin along its track is the pin's own wire.
# Kept as a blockage, it would end each pin in a line end right beside the
# next pin's wire, which the end-of-line rules of M5 forbid, while in the real
# layout the pin and its wire are one. The strip above the pins stays open
# instead, and the rest of the outline beyond it is blocked.
def continues_pin(box, pins):
    for pin in pins:
        if abs(box[0] - pin[0]) < 1e-6 and abs(box[2] - pin[2]) < 1e-6 \
                and box[1] <= pin[3] + 1e-6 and box[3] >= pin[1] - 1e-6:
            return True
    return False


def clip(box, low, high):
    return (box[0], max(box[1], low), box[2], min(box[3], high))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract with every used layer blocked; rewritten in place")
    parser.add_argument("edges", help="abstract of the same layout that keeps the real shapes near the edges")
    args = parser.parse_args()
    text = open(args.lef).read()
    edges_text = open(args.edges).read()

    width, height = macro_size(text)
    if macro_size(edges_text) != (width, height):
        fail("the two abstracts differ in size")
    pins = signal_pins(text, height)
    found, closed = obstruction(text)
    _, real = obstruction(edges_text)

    lines = []
    for layer, boxes in closed.items():
        lines.append(f"    LAYER {layer} ;\n")
        if layer not in pins:
            lines += [f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in boxes]
            continue
        if layer not in real:
            fail(f"the edge abstract has no shapes on {layer}")
        south = any(pin[1] <= 1e-6 for pin in pins[layer])
        north = any(pin[3] >= height - 1e-6 for pin in pins[layer])
        low = STRIP if south else float("-inf")
        high = height - STRIP if north else float("inf")
        pieces = []
        for box in boxes:
            inner = clip(box, low, high)
            if inner[3] > inner[1]:
                pieces.append(inner)
        for strip_low, strip_high, used in ((float("-inf"), low, south), (high, float("inf"), north)):
            if not used:
                continue
            for box in real[layer]:
                if continues_pin(box, pins[layer]):
                    continue
                part = clip(box, strip_low, strip_high)
                if part[3] > part[1]:
                    pieces += without_pins(part, pins[layer])
        lines += [f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in pieces]

    text = text[:found.start(1)] + "".join(lines) + text[found.end(1):]
    open(args.lef, "w").write(text)
    count = sum(len(boxes) for boxes in pins.values())
    print(f"abstract_pins: {count} pins opened on {', '.join(sorted(pins))}")


if __name__ == "__main__":
    main()
