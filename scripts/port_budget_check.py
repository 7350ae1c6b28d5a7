#!/usr/bin/env python3
"""Hold a level's SDC to its port budgets.

The top module's ports are read from a netlist, the SDC is sourced in a
static timer session in the named mode, and the session writes the
constraints back out. Every input and output port of each group must then
carry a late input or output delay of exactly its share of the clock's
period, against that clock.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

# group, port pattern, clock, share of the period in percent
REV_B_BUDGETS = [
    ("force return", "frc*", "core_clk", 52),
    ("position export", "pos_*", "core_clk", 50),
    ("migration", "mig_*", "core_clk", 45),
    ("step control", "step_*", "core_clk", 35),
    ("AHB-Lite", "ahb_*", "fab_clk", 45),
]
TOLERANCE_PS = 0.01


def port_declarations(netlist, top):
    text = Path(netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise SystemExit(f"PORT BUDGET FAIL: no module {top} in {netlist}")
    header, body = match.groups()
    declarations = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if re.match(r"(input|output|inout)\b", statement):
            declarations.append(statement)
    if not declarations:
        raise SystemExit(f"PORT BUDGET FAIL: module {top} in {netlist} declares no ports")
    return " ".join(header.split()), declarations


def port_bits(declarations):
    bits = {}
    for statement in declarations:
        match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                bits[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    bits[f"{name}[{index}]"] = direction
    return bits


def timer_session(args, header, declarations, out):
    stub = out / "ports.v"
    stub.write_text("module %s(%s);\n%s\nendmodule\n" % (
        args.top, header, "\n".join(f"  {line};" for line in declarations)))
    written = out / "written.sdc"
    script = out / "session.tcl"
    script.write_text("\n".join([
        f"read_liberty {args.lib}",
        f"read_verilog {stub}",
        f"link_design {args.top}",
        f"set ::SIGNOFF_MODE {args.mode}",
        f"source {os.path.abspath(args.sdc)}",
        f"write_sdc -no_timestamp {written}",
        "",
    ]))
    log = out / "session.log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not written.exists():
        raise SystemExit(f"PORT BUDGET FAIL: the timer session ended with {result.returncode}, see {log}")
    return written


def port_names(pattern_text):
    return [name.strip("{}") for name in re.findall(r"\{[^}]*\}|\S+", pattern_text)]


def delays(written):
    found = {}
    for line in Path(written).read_text().splitlines():
        match = re.match(r"set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$", line)
        if not match:
            continue
        kind, value, rest = match.groups()
        clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]]+)\}?\]", rest)
        ports = re.search(r"\[get_ports\s+(.*)\]\s*$", rest)
        if not clock or not ports:
            raise SystemExit(f"PORT BUDGET FAIL: unparsed line in {written}: {line}")
        sides = ["min", "max"]
        if "-min" in rest.split() and "-max" not in rest.split():
            sides = ["min"]
        elif "-max" in rest.split() and "-min" not in rest.split():
            sides = ["max"]
        for port in port_names(ports.group(1)):
            for side in sides:
                found.setdefault((kind, port, side), []).append((clock.group(1).strip(), float(value)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="asb_top")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--core-period", type=float, default=941.0)
    parser.add_argument("--fab-period", type=float, default=2500.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "port_budget.txt"
    header, declarations = port_declarations(args.netlist, args.top)
    bits = port_bits(declarations)
    found = delays(timer_session(args, header, declarations, out))
    periods = {"core_clk": args.core_period, "fab_clk": args.fab_period}

    lines = [f"Port budgets of {args.sdc} in mode {args.mode}, on the ports of {args.netlist}", ""]
    misses = 0
    for group, pattern, clock, share in REV_B_BUDGETS:
        wanted = share / 100 * periods[clock]
        ports = sorted(name for name in bits if fnmatch.fnmatchcase(name, pattern))
        if not ports:
            lines.append(f"{group} ({pattern}): no port matches")
            misses += 1
            continue
        seen = set()
        group_misses = []
        for port in ports:
            kind = "input" if bits[port] == "input" else "output"
            entries = found.get((kind, port, "max"), [])
            for entry in entries:
                seen.add(entry)
            if not entries:
                group_misses.append(f"  {port}: no late {kind} delay")
            elif any(entry_clock != clock or abs(value - wanted) > TOLERANCE_PS
                     for entry_clock, value in entries):
                text = ", ".join(f"{value:.2f} ps on {entry_clock}" for entry_clock, value in entries)
                group_misses.append(f"  {port}: late {kind} delay {text}")
        values = ", ".join(f"{value:.2f} ps on {entry_clock}" for entry_clock, value in sorted(seen))
        verdict = "ok" if not group_misses else f"{len(group_misses)} ports off"
        lines.append(f"{group} ({pattern}, {len(ports)} ports): wanted {wanted:.2f} ps "
                     f"({share}% of {periods[clock]:.0f} ps on {clock}), found {values or 'none'}: {verdict}")
        lines.extend(group_misses[:10])
        if len(group_misses) > 10:
            lines.append(f"  and {len(group_misses) - 10} more")
        misses += len(group_misses)

    lines.append("")
    if misses:
        lines.append(f"PORT BUDGET FAIL: {misses} ports without their share of the period")
    else:
        lines.append("PORT BUDGET PASS")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
