#!/usr/bin/env python3
"""Write a copy of a DEF with every Nth component of its COMPONENTS section
placed twice, the copy named NAME_copy at the same place, as a bad input for
the utilization check of scripts/check_floorplan.py.

A DEF without a COMPONENTS section, or whose section count does not match its
entries, fails the script.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--every", type=int, default=10, help="copy one component in this many")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END COMPONENTS"))
    except StopIteration:
        print(f"DEF COPY FAIL: {args.def_file} has no COMPONENTS section")
        return 1
    declared = int(lines[start].split()[1])

    # One component a statement, from "- NAME MASTER" to ";"
    statements, current = [], []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []
    if current or len(statements) != declared:
        print(f"DEF COPY FAIL: {declared} components declared, {len(statements)} read")
        return 1

    copies = []
    for index, statement in enumerate(statements):
        if index % args.every:
            continue
        match = re.match(r"^(\s*-\s+)(\S+)(\s.*)$", statement[0])
        if not match:
            print(f"DEF COPY FAIL: component statement not understood: {statement[0]}")
            return 1
        copies.append([match.group(1) + match.group(2) + "_copy" + match.group(3)] + statement[1:])

    body = [line for statement in statements + copies for line in statement]
    header = f"COMPONENTS {declared + len(copies)} ;"
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start] + [header] + body + lines[end:]))
    print(f"DEF COPY: {len(copies)} of {declared} components placed twice in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
