#!/usr/bin/env python3
"""Sort the endpoints of scripts/slack_list.tcl into the groups of a level's
timing plan, and print each group's count, worst slack and worst path.

Slice groups: ports (a path from or to a port), memory reads (from a macro's
output), memory writes (into a macro's input), the multiplier lanes, the
accumulate loop, and the rest by unit. Top groups: each port group by name
(force return, export, migration, step control, AHB-Lite), the slice boundary,
the staging memories, and the rest by unit.

With --then LIST (a later list of the same level, taken with a higher
threshold), each group also gives the slack that its endpoints got there; an
endpoint missing from it had more slack than that list's threshold.

A line that does not parse, or a list with no header, fails the script.
"""
import argparse
import re
import sys

SLICE_PORT_GROUPS = [("force lanes", r"lane_|acc_"), ("export", r"px_"), ("migration", r"mi_|mo_"),
                     ("update", r"upd_|init_|ins_"), ("configuration and status", r"cfg_|slice_id|frc_error|atom_count|left_count|energy_sum"),
                     ("scan and test", r"scan_|test_mode"), ("reset", r"rst_n")]
TOP_PORT_GROUPS = [("force return", r"frc"), ("position export", r"pos_"), ("migration", r"mig_"),
               ("step control", r"step_"), ("AHB-Lite", r"ahb_"), ("scan and test", r"scan_|test_mode"),
               ("resets", r"\w+rst_n|rst_n")]


def unit(name):
    """The first level of an instance path, without its index."""
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return re.sub(r"\[\d+\]", "", first).rstrip("$_") or name


def port_group(name, groups):
    for group, pattern in groups:
        if re.match(pattern, name):
            return group
    return "other ports"


def slice_group(start, start_kind, end, end_kind):
    if start_kind == "port" or end_kind == "port":
        return "ports: " + port_group(start if start_kind == "port" else end, SLICE_PORT_GROUPS)
    if start_kind.startswith("macro:"):
        return "memory reads"
    if end_kind.startswith("macro:"):
        return "memory writes"
    if "u_integ.g_lane" in end or "u_integ.g_lane" in start:
        return "multiplier lanes"
    if ".u_accum." in end or ".u_accum." in start:
        return "accumulate loop"
    return "unit " + unit(end)


def top_group(start, start_kind, end, end_kind):
    if start_kind == "port" or end_kind == "port":
        return "ports: " + port_group(start if start_kind == "port" else end, TOP_PORT_GROUPS)
    if "asb_slice" in start_kind or "asb_slice" in end_kind:
        return "slice boundary"
    if start_kind.startswith("macro:") or end_kind.startswith("macro:"):
        return "staging memories"
    return "unit " + unit(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("list", help="output of scripts/slack_list.tcl")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--then", help="a later list, whose slack each group's endpoints are looked up in")
    parser.add_argument("--out", help="write the summary here as well")
    args = parser.parse_args()

    sort = slice_group if args.level == "slice" else top_group
    paths = read_list(args.list)
    if paths is None:
        return 1
    later = read_list(args.then) if args.then else {}
    if later is None:
        return 1
    groups = {}
    for end, (slack, start, start_kind, end_kind) in paths.items():
        groups.setdefault(sort(start, start_kind, end, end_kind), []).append((slack, start, end))

    lines = [f"{sum(len(v) for v in groups.values())} endpoints in {len(groups)} groups, worst first"]
    for group, members in sorted(groups.items(), key=lambda item: min(p[0] for p in item[1])):
        members.sort()
        worst = members[0]
        lines.append(f"{group:<28} {len(members):>6} endpoints  worst {worst[0]:7.1f} ps  {worst[1]} -> {worst[2]}")
        if args.then:
            found = [later[end][0] for _, _, end in members if end in later]
            then = (f"worst {min(found):7.1f} ps over {len(found)} listed there" if found else "none listed there")
            lines.append(f"{'':<28} then: {then}, {len(members) - len(found)} above {later_limit(args.then)} ps")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


def later_limit(path):
    with open(path) as handle:
        match = re.search(r"under (\S+) ps", handle.readline())
    return match.group(1) if match else "?"


def read_list(path):
    """Endpoint: (slack, startpoint, start kind, end kind) of one list, or None on a fault."""
    paths = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# slack_ps"):
                header = True
                continue
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                print(f"SLACK GROUPS FAIL: {path} line {number} has {len(fields)} fields: {line}")
                return None
            try:
                slack = float(fields[0])
            except ValueError:
                print(f"SLACK GROUPS FAIL: {path} line {number} has no slack: {line}")
                return None
            start, start_kind, end, end_kind = fields[1:5]
            paths[end] = (slack, start, start_kind, end_kind)
    if not header:
        print(f"SLACK GROUPS FAIL: {path} has no header line")
        return None
    return paths


if __name__ == "__main__":
    sys.exit(main())
