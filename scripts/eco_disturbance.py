#!/usr/bin/env python3
"""Cells that the Rev B ECO added, moved, resized or removed at the top, against 3% of the block."""

import argparse
import re
import sys

from def_reader import PLACEMENT, DefError, finish, read_def

BAR = 3.0
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = [("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL"))]
KINDS = ["logic", "fill", "decap", "tap", "block"]
CHANGES = ["added", "moved", "resized", "removed"]


def kind(master):
    if not STANDARD.search(master):
        return "block"
    for label, pattern in PHYSICAL:
        if pattern.match(master):
            return label
    return "logic"


def placed_cells(components):
    counts = dict.fromkeys(KINDS, 0)
    for component in components.values():
        if component.status in PLACEMENT:
            counts[kind(component.master)] += 1
    return counts


def compare(before, after):
    changes = {label: {change: [] for change in CHANGES} for label in KINDS}
    for name in before.keys() | after.keys():
        old, new = before.get(name), after.get(name)
        if new is None:
            changes[kind(old.master)]["removed"].append(name)
            continue
        if old is None:
            changes[kind(new.master)]["added"].append(name)
            continue

        # A cell that changes between a physical and a logic master counts
        # as logic, so that it stays under the bar. A swap between fill and
        # decap stays with the physical cells.
        label = kind(old.master)
        if kind(new.master) != label and "logic" in (label, kind(new.master)):
            label = "logic"
        if (old.x, old.y, old.orient) != (new.x, new.y, new.orient):
            changes[label]["moved"].append(name)
        elif old.master != new.master:
            changes[label]["resized"].append(name)
    return changes


def check(args):
    try:
        before = read_def(args.rev_a, ("COMPONENTS",))
        after = read_def(args.rev_b, ("COMPONENTS",))
        slice_design = read_def(args.slice_def, ("COMPONENTS",))
    except (OSError, DefError) as error:
        return [f"ECO DISTURBANCE FAIL: {error}"]

    top_counts = placed_cells(before.components)
    slice_counts = placed_cells(slice_design.components)
    lines = [f"Rev A top  {args.rev_a} ({len(before.components):,} components)",
             f"Rev B top  {args.rev_b} ({len(after.components):,} components)",
             f"slice      {args.slice_def} ({len(slice_design.components):,} components), "
             f"{args.slice_count} instances", ""]
    if not top_counts["logic"] or not slice_counts["logic"]:
        return lines + ["ECO DISTURBANCE FAIL: no placed standard cells in the top or the slice at Rev A"]

    changes = compare(before.components, after.components)
    lines.append(f"  {'top cells':10} " + " ".join(f"{change:>8}" for change in CHANGES))
    for label in KINDS:
        lines.append(f"  {label:10} " + " ".join(f"{len(changes[label][change]):8,}" for change in CHANGES))
    lines.append("")

    # Block total at Rev A
    total = top_counts["logic"] + args.slice_count * slice_counts["logic"]
    total_taps = total + top_counts["tap"] + args.slice_count * slice_counts["tap"]
    lines.append(f"  {'placed at Rev A':16} {'top':>8} {'slice':>8} {'block':>9}")
    lines.append(f"  {'without taps':16} {top_counts['logic']:8,} {slice_counts['logic']:8,} {total:9,}")
    lines.append(f"  {'with taps':16} {top_counts['logic'] + top_counts['tap']:8,} "
                 f"{slice_counts['logic'] + slice_counts['tap']:8,} {total_taps:9,}")
    lines.append("")

    logic = changes["logic"]
    disturbed = len(logic["added"]) + len(logic["moved"])
    share = 100.0 * disturbed / total
    allowed = int(total * BAR / 100.0)
    lines.append(f"  {'added':>7} {'moved':>7} {'resized':>7} {'removed':>7} {'total':>9} {'share':>7}  bar")
    lines.append(f"  {len(logic['added']):7,} {len(logic['moved']):7,} {len(logic['resized']):7,} "
                 f"{len(logic['removed']):7,} {total:9,} {share:6.2f}%  {BAR:g}%, up to {allowed:,}")
    removed = sorted(logic["removed"])
    if removed:
        lines.append("  removed: " + ", ".join(removed[:10]) + (f" and {len(removed) - 10:,} more" if len(removed) > 10 else ""))
    physical = sum(len(changes[label]["resized"]) for label in ("fill", "decap", "tap"))
    lines.append(f"  fill, decap and tap cells of a new master at the same place: {physical:,}, outside the bar")

    # Every moved and resized logic cell
    scale = before.dbu or 1000
    def place(component):
        return f"({component.x / scale:.3f}, {component.y / scale:.3f}) {component.orient}"
    for change in ("moved", "resized"):
        names = sorted(logic[change])
        lines.append("")
        lines.append(f"  {change} logic cells: {len(names):,}")
        for name in names:
            old, new = before.components[name], after.components[name]
            master = old.master if old.master == new.master else f"{old.master} -> {new.master}"
            where = place(old) if change == "resized" else f"{place(old)} -> {place(new)}"
            lines.append(f"    {name}  {master}  {where}")

    # Misses
    failures = []
    if disturbed > allowed:
        failures.append(f"{disturbed:,} added and moved cells, over {BAR:g}% ({allowed:,}) of {total:,}")
    blocks = sorted(name for change in CHANGES for name in changes["block"][change])
    if blocks:
        failures.append(f"{len(blocks)} slices or macros changed ({', '.join(blocks[:5])})")
    slice_name = slice_design.name
    instances = sum(1 for component in before.components.values() if component.master == slice_name)
    if instances != args.slice_count:
        failures.append(f"Rev A's top holds {instances} instances of {slice_name}, not {args.slice_count}")
    unplaced = [component.name for component in after.components.values()
                if kind(component.master) == "logic" and component.status not in PLACEMENT]
    if unplaced:
        failures.append(f"{len(unplaced):,} standard cells unplaced in Rev B ({', '.join(unplaced[:5])})")

    lines.append("")
    if failures:
        lines.append("ECO DISTURBANCE FAIL: " + "; ".join(failures))
    else:
        lines.append(f"ECO DISTURBANCE PASS: {disturbed:,} added and moved, {share:.2f}% of {total:,} "
                     f"placed standard cells (bar {BAR:g}%)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev-a", required=True, help="Rev A's final DEF of the top")
    parser.add_argument("--rev-b", required=True, help="Rev B's final DEF of the top")
    parser.add_argument("--slice-def", required=True, help="the slice's final DEF, the same in both revisions")
    parser.add_argument("--slice-count", type=int, default=4)
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    return finish(check(args), args.out, "ECO DISTURBANCE PASS")


if __name__ == "__main__":
    sys.exit(main())
