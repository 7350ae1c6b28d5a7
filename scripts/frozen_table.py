#!/usr/bin/env python3
"""Write Rev B's [frozen] sign-off table, with the cells that the ECO moved or removed, from both final DEFs."""

import argparse
import fnmatch
import sys

from clock_network_compare import CLOCK_PORTS, FLOP, FLOP_CLOCK_PIN, Network, clock_pins
from def_reader import DefError, read_def
from eco_disturbance import compare

HEADER = """# Rev B against Rev A's final top: the clock tree, every placed cell and the
# outline. The ECO's output stage and input register add flops to the tree's
# leaves, and the cells below were moved or removed by the ECO.
# Written by scripts/frozen_table.py from both final DEFs (make revb-frozen).
"""


def clocking(network):
    """Clock cells of a network that lead to at least one flop's clock pin."""
    design = network.design
    outputs = {}
    for name, cell in network.cells.items():
        pins = dict(cell[4])
        outputs[name] = pins.get(clock_pins(cell[0])[1])
    live = {}

    def leads(name):
        if name not in live:
            live[name] = False
            net = outputs[name]
            for instance, pin in (design.nets[net].connections if net in design.nets else ()):
                if instance == "PIN" or instance == name:
                    continue
                if instance in network.cells and pin == clock_pins(network.cells[instance][0])[0]:
                    live[name] = live[name] or leads(instance)
                elif FLOP.match(design.components[instance].master) and pin == FLOP_CLOCK_PIN:
                    live[name] = True
        return live[name]

    return {name for name in network.cells if leads(name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev-a", required=True, help="Rev A's final DEF of the top, as the table names it")
    parser.add_argument("--rev-b", required=True, help="Rev B's final DEF of the top")
    parser.add_argument("--added", action="append",
                        help="pattern of the added flops, which join the tree's leaves (repeated)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before = read_def(args.rev_a, ("COMPONENTS", "NETS"))
        after = read_def(args.rev_b, ("COMPONENTS", "NETS"))
        idle = sorted(clocking(Network(before, CLOCK_PORTS)) - clocking(Network(after, CLOCK_PORTS)))
    except (OSError, DefError) as error:
        print(f"FROZEN TABLE FAIL: {error}")
        return 1
    added_flops = args.added or ["u_mig_out_stage.*", "u_mig.u_in_held.held_n*"]
    changes = compare(before.components, after.components)
    logic = changes["logic"]
    named = sorted(logic["moved"] + logic["removed"])
    strays = [name for name, component in after.components.items()
              if name not in before.components and component.master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))
              and not any(fnmatch.fnmatchcase(name, pattern) for pattern in added_flops)]
    if strays:
        print(f"FROZEN TABLE FAIL: {len(strays)} added flops match no pattern, such as {strays[0]}")
        return 1

    patterns = added_flops + named + idle
    with open(args.out, "w") as out:
        out.write(HEADER)
        out.write("[frozen]\n")
        out.write(f'start = "{args.rev_a}"\n')
        out.write('keep = ["clock_tree", "placement", "outline"]\n')
        out.write('reason = "the flops of the output stage and of the new input register are new sinks of frozen '
                  'leaves; Rev A\'s input register and the buffers of the old migration pins were removed, so its '
                  'clock gate and leaves, which stay in place, now clock no register; the masks of the migration '
                  'controls moved beside the new pins"\n')
        out.write("except = [\n")
        for name in patterns:
            escaped = name.replace("\\", "\\\\")
            out.write(f'  "{escaped}",\n')
        out.write("]\n")
    print(f"FROZEN TABLE: {len(logic['moved'])} moved and {len(logic['removed'])} removed cells excepted, "
          f"with the added flops and {len(idle)} clock cells that no longer clock a register, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
