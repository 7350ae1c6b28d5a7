#!/usr/bin/env python3
"""Rev B's clock network against Rev A's, cell for cell and sink for sink."""

import argparse
import re
import sys

from def_reader import DefError, finish, read_def

CLOCK_PORTS = ["core_clk", "fab_clk"]
# Master, clock input and output of each kind of clock cell
CLOCK_CELLS = [(re.compile(r"^ICG"), "CLK", "GCLK"), (re.compile(r"^(BUF|HB\d|INV|CKINV)"), "A", "Y")]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
FLOP_CLOCK_PIN = "CLK"
LISTED = 20


def clock_pins(master):
    for pattern, clock_in, clock_out in CLOCK_CELLS:
        if pattern.match(master):
            return clock_in, clock_out
    return None


class Network:
    def __init__(self, design, ports):
        self.design = design
        self.cells = {}
        self.nets = {}
        components = design.components

        # Pins of the cells that can be clock cells
        cell_pins = {}
        port_nets = {}
        for net in design.nets.values():
            for instance, pin in net.connections:
                if instance == "PIN":
                    port_nets[pin] = net.name
                elif instance not in components:
                    raise DefError(f"{design.path}: net {net.name} connects to unknown instance {instance}")
                elif clock_pins(components[instance].master):
                    cell_pins.setdefault(instance, {})[pin] = net.name

        # Walk from the ports through buffers, inverters and gates
        missing = [port for port in ports if port not in port_nets]
        if missing:
            raise DefError(f"{design.path}: no net on clock port {', '.join(missing)}")
        queue = [port_nets[port] for port in ports]
        self.sinks = 0
        while queue:
            name = queue.pop()
            if name in self.nets:
                continue
            connections = design.nets[name].connections
            self.nets[name] = set(connections)
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                component = components[instance]
                kind = clock_pins(component.master)
                if kind and pin == kind[1]:
                    continue
                if kind and pin == kind[0]:
                    pins = cell_pins[instance]
                    self.cells[instance] = (component.master, component.x, component.y, component.orient,
                                            tuple(sorted(pins.items())))
                    if kind[1] in pins:
                        queue.append(pins[kind[1]])
                else:
                    self.sinks += 1
        if not self.cells:
            raise DefError(f"{design.path}: no clock cells behind {', '.join(ports)}")

    def summary(self, label):
        gates = sum(1 for cell in self.cells.values() if cell[0].startswith("ICG"))
        return (f"{label}  {self.design.path}: {len(self.cells):,} clock cells ({len(self.cells) - gates:,} buffers "
                f"and inverters, {gates:,} clock gates), {len(self.nets):,} nets, {self.sinks:,} sinks")


def describe(cell):
    master, x, y, orient, pins = cell
    return f"{master} at ({x}, {y}) {orient}, " + " ".join(f"{pin}={net}" for pin, net in pins)


def differences(old, new):
    fields = []
    if old[0] != new[0]:
        fields.append(f"master {old[0]} to {new[0]}")
    if old[1:4] != new[1:4]:
        fields.append(f"place ({old[1]}, {old[2]}) {old[3]} to ({new[1]}, {new[2]}) {new[3]}")
    old_pins, new_pins = dict(old[4]), dict(new[4])
    for pin in sorted(old_pins.keys() | new_pins.keys()):
        if old_pins.get(pin) != new_pins.get(pin):
            fields.append(f"pin {pin} from {old_pins.get(pin, 'open')} to {new_pins.get(pin, 'open')}")
    return ", ".join(fields)


def compare(before, after):
    misses = []
    for name in sorted(before.cells.keys() - after.cells.keys()):
        misses.append(f"clock cell {name} is gone in Rev B")
    for name in sorted(after.cells.keys() - before.cells.keys()):
        misses.append(f"clock cell {name} is new in Rev B ({describe(after.cells[name])})")
    for name in sorted(before.cells.keys() & after.cells.keys()):
        if before.cells[name] != after.cells[name]:
            misses.append(f"clock cell {name}: {differences(before.cells[name], after.cells[name])}")

    for name in sorted(before.nets.keys() - after.nets.keys()):
        misses.append(f"clock net {name} is gone in Rev B")
    for name in sorted(after.nets.keys() - before.nets.keys()):
        misses.append(f"clock net {name} is new in Rev B")

    added = {}
    removed = {}
    old_components = before.design.components
    new_components = after.design.components
    for name in sorted(before.nets.keys() & after.nets.keys()):
        old, new = before.nets[name], after.nets[name]
        for instance, pin in sorted(old - new):
            # A flop that the ECO removed takes its clock pin with it.
            if (instance != "PIN" and instance not in new_components and FLOP.match(old_components[instance].master)
                    and pin == FLOP_CLOCK_PIN):
                removed[name] = removed.get(name, 0) + 1
            else:
                misses.append(f"{instance} {pin} left clock net {name}")
        for instance, pin in sorted(new - old):
            if instance in old_components:
                misses.append(f"{instance} {pin}, a Rev A cell, joined clock net {name}")
            elif instance == "PIN" or not FLOP.match(new_components[instance].master) or pin != FLOP_CLOCK_PIN:
                misses.append(f"{instance} {pin} joined clock net {name} and is no new flop's clock pin")
            else:
                added[name] = added.get(name, 0) + 1
    return misses, added, removed


def check(args):
    try:
        before = Network(read_def(args.rev_a, ("COMPONENTS", "NETS")), args.clock)
        after = Network(read_def(args.rev_b, ("COMPONENTS", "NETS")), args.clock)
    except (OSError, DefError) as error:
        return [f"CLOCK NETWORK FAIL: {error}"]

    misses, added, removed = compare(before, after)
    compared = len(before.cells.keys() & after.cells.keys())
    nets = len(before.nets.keys() & after.nets.keys())
    lines = [before.summary("Rev A"), after.summary("Rev B"), "",
             f"  clock cells compared  {compared:,}",
             f"  clock nets compared   {nets:,}",
             f"  sinks added           {sum(added.values()):,} in all, at most {max(added.values(), default=0):,} "
             f"on one net",
             f"  nets with new sinks   {len(added):,}"]
    for name, count in sorted(added.items(), key=lambda item: -item[1])[:5]:
        lines.append(f"    {name}: {len(before.nets[name]) - 1} loads at Rev A, {count} added")
    lines.append(f"  sinks removed         {sum(removed.values()):,} flops that Rev B no longer has, "
                 f"from {len(removed):,} nets")
    for name, count in sorted(removed.items())[:LISTED]:
        left = len(after.nets[name]) - 1
        lines.append(f"    {name}: {count} removed, {left} {'load' if left == 1 else 'loads'} left")
    lines.append(f"  misses                {len(misses):,}")
    lines += [f"    {miss}" for miss in misses[:LISTED]]
    if len(misses) > LISTED:
        lines.append(f"    ... and {len(misses) - LISTED:,} more")

    lines.append("")
    if misses:
        lines.append(f"CLOCK NETWORK FAIL: Rev B differs from Rev A's clock network in {len(misses):,} "
                     f"{'place' if len(misses) == 1 else 'places'}")
    else:
        lines.append(f"CLOCK NETWORK PASS: {compared:,} clock cells and {nets:,} nets as in Rev A, "
                     f"{sum(added.values()):,} new flops on them, {sum(removed.values()):,} removed flops off them")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev-a", required=True, help="Rev A's final DEF of the top")
    parser.add_argument("--rev-b", required=True, help="Rev B's final DEF of the top")
    parser.add_argument("--clock", action="append", help="clock port, core_clk and fab_clk unless given")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()
    args.clock = args.clock or CLOCK_PORTS

    return finish(check(args), args.out, "CLOCK NETWORK PASS")


if __name__ == "__main__":
    sys.exit(main())
