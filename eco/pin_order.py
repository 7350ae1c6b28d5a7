#!/usr/bin/env python3
"""Write the Rev B order of the migration pins along the north edge, west to east."""

import sys

DATA_BITS = 256


def order():
    input_group = [f"mig_in_data[{bit}]" for bit in range(DATA_BITS)]
    input_group += ["mig_in_valid", "mig_in_ready", "mig_in_credit"]
    output_group = ["mig_out_valid", "mig_out_ready", "mig_out_credit"]
    output_group += [f"mig_out_data[{bit}]" for bit in range(DATA_BITS)]
    return [("input", name) for name in input_group] + [("output", name) for name in output_group]


def main():
    out = open(sys.argv[1], "w") if len(sys.argv) > 1 else sys.stdout
    out.write("# Rev B migration pins on the north edge, layer M5, from west to east\n")
    out.write("# written by eco/pin_order.py\n")
    out.write("index\tedge\tlayer\tgroup\tpin\n")
    for index, (group, name) in enumerate(order()):
        out.write(f"{index}\tnorth\tM5\t{group}\t{name}\n")


if __name__ == "__main__":
    main()
