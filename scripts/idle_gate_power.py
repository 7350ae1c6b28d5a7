#!/usr/bin/env python3
"""Power of one clock gate, the clock cells behind it and its enable's driver, from a sign-off power report."""

import argparse
import csv
import re
import sys
from pathlib import Path


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"IDLE GATE POWER FAIL: {message}")
    sys.exit(1)


def netlist_cells(path):
    text = Path(path).read_text()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        cells[name.lstrip("\\").strip()] = (master, dict(PIN.findall(body)))
    return cells


def gate_cells(cells, gate):
    """The gate, the buffers and inverters of its clock, and the driver of its enable."""
    if gate not in cells:
        fail(f"no cell {gate} in the netlist")
    loads = {}
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "L", "H", "CON", "SN"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    found = [(gate, "gate")]
    frontier = [cells[gate][1]["GCLK"]]
    while frontier:
        net = frontier.pop()
        for name in loads.get(net, []):
            master, pins = cells[name]
            if re.match(r"(BUF|INV|HB)", master):
                found.append((name, "tree"))
                frontier.append(pins["Y"])
            else:
                found.append((name, "sink"))
    enable = cells[gate][1]["ENA"]
    if enable in drivers:
        found.append((drivers[enable], "enable driver"))
    return found, enable


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off run's power check")
    parser.add_argument("--gate", default="u_mig.u_in_held.u_gate.u_icg")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.instances):
        if not Path(path).is_file():
            fail(f"{path} not found")
    chosen, enable = gate_cells(netlist_cells(args.netlist), args.gate)
    with open(args.instances) as handle:
        power = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
    lines = [f"Power of {args.gate} and its clock cells, from {args.instances}",
             f"netlist {args.netlist}, enable net {enable}", "",
             f"{'instance':32} {'cell':22} {'role':14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  uW"]
    total = 0.0
    for name, role in chosen:
        if name not in power:
            fail(f"{name} has no row in {args.instances}")
        row = power[name]
        values = [float(row[key]) * 1e6 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        total += values[3]
        lines.append(f"{name:32} {row['cell']:22} {role:14} " + " ".join(f"{value:9.4f}" for value in values))
    lines.append("")
    lines.append(f"IDLE GATE POWER: {total:.4f} uW in {len(chosen)} cells")
    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
