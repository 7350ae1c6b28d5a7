#!/usr/bin/env python3
"""Write Rev B's [frozen] sign-off table, with the cells that the ECO moved or removed, from both final DEFs."""

import argparse
import sys

from def_reader import DefError, read_def
from eco_disturbance import compare

HEADER = """# Rev B against Rev A's final top: the clock tree, every placed cell and the
# outline. The ECO's output stage adds flops to the tree's leaves, and the
# cells below were moved or removed by the ECO.
# Written by scripts/frozen_table.py from both final DEFs (make revb-frozen).
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev-a", required=True, help="Rev A's final DEF of the top, as the table names it")
    parser.add_argument("--rev-b", required=True, help="Rev B's final DEF of the top")
    parser.add_argument("--stage", default="u_mig_out_stage", help="instance of the added stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before = read_def(args.rev_a, ("COMPONENTS",))
        after = read_def(args.rev_b, ("COMPONENTS",))
    except (OSError, DefError) as error:
        print(f"FROZEN TABLE FAIL: {error}")
        return 1
    changes = compare(before.components, after.components)
    logic = changes["logic"]
    named = sorted(logic["moved"] + logic["removed"])
    if any(name.startswith(args.stage + ".") for name in named):
        print(f"FROZEN TABLE FAIL: a cell of {args.stage} was in Rev A")
        return 1

    patterns = [f"{args.stage}.*"] + named
    with open(args.out, "w") as out:
        out.write(HEADER)
        out.write("[frozen]\n")
        out.write(f'start = "{args.rev_a}"\n')
        out.write('keep = ["clock_tree", "placement", "outline"]\n')
        out.write('reason = "the output stage\'s flops are new sinks of frozen leaves, the input register moved '
                  'to the input staging, and the buffers of the old migration pins were removed"\n')
        out.write("except = [\n")
        for name in patterns:
            escaped = name.replace("\\", "\\\\")
            out.write(f'  "{escaped}",\n')
        out.write("]\n")
    print(f"FROZEN TABLE: {len(logic['moved'])} moved and {len(logic['removed'])} removed cells excepted, "
          f"with the stage's flops, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
