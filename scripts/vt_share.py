#!/usr/bin/env python3
"""SLVT share of a level's cells, and LVT for its flip-flops and clock tree."""

import argparse
import collections
import re
import sys
from pathlib import Path

from def_reader import DefError, read_def

SLVT_LIMIT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")


# Components, and the cells on nets marked USE CLOCK
def read_cells(path):
    design = read_def(path, ("COMPONENTS", "NETS"))
    masters = {name: component.master for name, component in design.components.items()}
    clocked = set()
    for net in design.nets.values():
        if net.use == "CLOCK":
            clocked.update(inst for inst, _ in net.connections if inst != "PIN")
    return masters, clocked


def check(def_file, limit):
    try:
        masters, clocked = read_cells(def_file)
    except (OSError, DefError) as error:
        return [f"VT SHARE FAIL: {error}"]

    counts = collections.Counter()
    sequential = 0
    clock_tree = 0
    breaches = []
    for inst, master in masters.items():
        match = FLAVOUR.search(master)
        if not match or PHYSICAL.match(master):
            continue
        flavour = match.group(1)
        counts[flavour] += 1
        if SEQUENTIAL.match(master):
            sequential += 1
            if flavour != "L":
                breaches.append(f"{inst} ({master}) is a sequential cell")
        elif inst in clocked and CLOCK_CELL.match(master):
            clock_tree += 1
            if flavour != "L":
                breaches.append(f"{inst} ({master}) is in the clock tree")

    total = sum(counts.values())
    if total == 0:
        return [f"VT SHARE FAIL: no standard cells in {def_file}"]
    share = 100.0 * counts["SL"] / total
    lines = [f"{def_file}: {total} standard cells, taps, fillers and decaps left out"]
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if counts[flavour]:
            lines.append(f"  {name:5} {counts[flavour]:7}  {100.0 * counts[flavour] / total:5.1f}%")
    lines.append(f"  {sequential} flip-flops, latches and clock gates, {clock_tree} clock buffers and inverters")
    lines += [f"  not LVT: {breach}" for breach in breaches[:20]]
    if len(breaches) > 20:
        lines.append(f"  ... and {len(breaches) - 20} more")

    failures = []
    if share > limit:
        failures.append(f"SLVT {share:.1f}% over {limit:g}%")
    if breaches:
        failures.append(f"{len(breaches)} flip-flops or clock cells not LVT")
    if failures:
        lines.append("VT SHARE FAIL: " + ", ".join(failures))
    else:
        lines.append(f"VT SHARE PASS: SLVT {share:.1f}% (limit {limit:g}%), flip-flops and clock tree LVT")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="SLVT share limit in percent")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    lines = check(args.def_file, args.limit)
    print("\n".join(lines))
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    return 0 if lines[-1].startswith("VT SHARE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
