#!/usr/bin/env python3
"""Hold repair cells of a final netlist, by what drives the padded path and what it reaches."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"\n\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REPEATER = re.compile(r"^\\?(hold|load_slew|rebuffer|wire|split|input|output|port_buffer)\d")


def unit(name):
    name = name.lstrip("\\")
    if "/" in name:
        return name.split("/")[0]
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default=10, type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"HOLD CELLS FAIL: {error}")

    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    blocks = set()
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        if not master.endswith(("_L", "_R", "_SL")):
            blocks.add(master)
    on_block = set()
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master in blocks:
                on_block.add(net)
                loads[net].append((name, master, pin))
            elif pin in OUTPUTS:
                driver[net] = (name, master, pin)
            else:
                loads[net].append((name, master, pin))
    if not cells:
        sys.exit(f"HOLD CELLS FAIL: no instances read from {args.netlist}")

    def source(net):
        for _ in range(40):
            if net not in driver:
                if net in on_block:
                    return "slice output"
                return "port " + re.sub(r"\[\d+\]", "", net.lstrip("\\").strip())
            name, master, pin = driver[net]
            if not REPEATER.match(name):
                return unit(name) if master.startswith(("DFF", "SDF", "ASYNC")) else "logic"
            net = cells[name][1].get("A")
        return "unresolved"

    def sink(net):
        for _ in range(40):
            targets = loads.get(net, [])
            if len(targets) != 1:
                return "fanout"
            name, master, pin = targets[0]
            if not REPEATER.match(name):
                return ("slice input" if master == "asb_slice" else unit(name))
            net = cells[name][1].get("Y")
        return "unresolved"

    pairs = collections.Counter()
    total = 0
    for name, (master, pins) in cells.items():
        if not re.match(r"^hold\d", name):
            continue
        total += 1
        pairs[(source(pins.get("A")), sink(pins.get("Y")))] += 1
    lines = [f"{total} hold cells, by the register, port or logic that drives the padded path and what it reaches"]
    for (start, end), count in pairs.most_common(args.top):
        lines.append(f"{count:6d}  {start} -> {end}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
