#!/usr/bin/env python3
"""Compare two timing summaries of Rev B's top, line by line, within a tolerance in ps."""

import argparse
import re
import sys

LINE = re.compile(r"^(max|min)\s+(.+?)\s+(?:worst )?slack\s+(-?[\d.]+)$")


def read(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise SystemExit(f"TIMING COMPARE FAIL: unparsed line in {path}: {line}")
            side, name, slack = match.groups()
            figures[(side, name)] = float(slack)
    if not figures:
        raise SystemExit(f"TIMING COMPARE FAIL: no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    first, second = read(args.first), read(args.second)
    lines = [f"{'':4} {'endpoint':18} {'first':>9} {'second':>9} {'apart':>7}"]
    misses = 0
    for key in sorted(first.keys() | second.keys()):
        if key not in first or key not in second:
            lines.append(f"{key[0]:4} {key[1]:18} only in {'the first' if key in first else 'the second'}")
            misses += 1
            continue
        apart = second[key] - first[key]
        flag = "" if abs(apart) <= args.tolerance else "  off"
        misses += bool(flag)
        lines.append(f"{key[0]:4} {key[1]:18} {first[key]:9.2f} {second[key]:9.2f} {apart:+7.2f}{flag}")
    lines.append("")
    if misses:
        lines.append(f"TIMING COMPARE FAIL: {misses} figures more than {args.tolerance:g} ps apart or missing")
    else:
        lines.append(f"TIMING COMPARE PASS: every figure within {args.tolerance:g} ps")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
