#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist through every chain."""

import argparse
import collections
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path

from cell_models import liberty_files, write_models

SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
MARGIN = 256


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise SystemExit("\n".join(tail) + f"\nSCAN SHIFT FAIL: {command[0]} exited {status}, see {log}")


# Chain tracing
# From each scan input, a hop runs through buffers and inverters to exactly one
# SI pin or to the chain's own scan output.
def hop_ends(start, loads, cells, outputs):
    ends = []
    queue = [(start, 0)]
    visited = set()
    while queue:
        net, parity = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in outputs:
            ends.append(("out", outputs[net], parity))
        for name, pin in loads.get(net, []):
            cell_type = cells[name]["type"]
            if pin == "SI":
                ends.append(("flop", name, parity))
            elif pin == "A" and REPEATER.match(cell_type):
                inverted = parity ^ bool(INVERTER.match(cell_type))
                queue.extend((bit, inverted) for bit in cells[name]["connections"]["Y"])
    return ends


def trace_chains(module):
    cells = module["cells"]
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                for bit in bits:
                    loads[bit].append((name, pin))
    outputs = {bit: index for index, bit in enumerate(module["ports"]["scan_out"]["bits"])}

    chains = []
    on_chain = set()
    for index, start in enumerate(module["ports"]["scan_in"]["bits"]):
        chain = {"index": index, "length": 0, "inversions": 0, "error": None}
        net = start
        while chain["error"] is None:
            ends = hop_ends(net, loads, cells, outputs)
            if len(ends) != 1:
                where = f"after flop {chain['length']}" if chain["length"] else "at scan_in"
                what = "ends nowhere" if not ends else f"forks to {len(ends)} loads"
                chain["error"] = f"{what} {where}"
                break
            kind, target, parity = ends[0]
            chain["inversions"] += parity
            if kind == "out":
                if target != index:
                    chain["error"] = f"reaches scan_out[{target}]"
                break
            if target in on_chain:
                chain["error"] = f"meets flop {target} a second time"
                break
            on_chain.add(target)
            chain["length"] += 1
            connections = cells[target]["connections"]
            if "QN" in connections:
                chain["inversions"] += 1
                net = connections["QN"][0]
            else:
                net = connections["Q"][0]
        chain["inverting"] = chain["inversions"] % 2 == 1
        chains.append(chain)

    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"])}
    return chains, len(scan_flops), len(scan_flops - on_chain)


# Testbench
def write_testbench(path, top, ports, clocks, holds, cycles, seed):
    lines = ["module scan_shift_tb;", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    for name, port in ports.items():
        width = len(port["bits"])
        lines.append(f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};")
    lines += ["", f"  {top} dut (.*);", "", "  integer log_file;", "  integer cycle;", "", "  initial begin"]
    for name, port in ports.items():
        if port["direction"] == "input" and name != "scan_in":
            value = next((value for pattern, value in holds if fnmatch.fnmatchcase(name, pattern)), "0")
            lines.append(f"    {name} = {'0' if name in clocks else value} ? '1 : '0;")
    lines += [
        f"    void'($urandom({seed}));",
        '    log_file = $fopen("shift.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
        *[f"      {clock} = 1'b0;" for clock in clocks],
        "      scan_in = {$urandom, $urandom};",
        '      #4 $fwrite(log_file, "%b %b\\n", scan_in, scan_out);',
        *[f"      #1 {clock} = 1'b1;" if n == 0 else f"      {clock} = 1'b1;" for n, clock in enumerate(clocks)],
        "      #5;",
        "    end",
        "    $fclose(log_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# Each scan_out bit must equal the scan_in bit of chain length cycles earlier,
# complemented when the chain inverts. Anything else is named by the delay and
# polarity that would explain it.
def judge(chain, sent, seen):
    length, inverting = chain["length"], chain["inverting"]
    total = len(sent)

    def explains(delay, flipped):
        return all(seen[cycle] == (sent[cycle - delay] ^ flipped) for cycle in range(delay, total))

    if explains(length, inverting):
        return None
    for delay in range(total - MARGIN // 2):
        for flipped in (inverting, not inverting):
            if explains(delay, flipped):
                if delay != length:
                    return f"wrong length: shifts through {delay} stages, the netlist has {length}"
                return f"wrong polarity: {'inverted' if flipped else 'true'} at scan_out, the netlist gives " \
                       f"{'inverted' if inverting else 'true'}"
    stuck = set(seen[length:])
    if len(stuck) == 1:
        return f"broken: scan_out stays at {int(stuck.pop())}"
    return "broken: scan_out follows no delay or polarity of scan_in"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", action="append", required=True, help="clock port, shifted together")
    parser.add_argument("--hold", action="append", default=[],
                        help="PORT=VALUE held through the shift, glob allowed; other inputs are held at 0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlists = [str(Path(netlist).resolve()) for netlist in args.netlist]
    for path in netlists + args.model:
        if not Path(path).is_file():
            raise SystemExit(f"SCAN SHIFT FAIL: {path} not found")
    holds = [tuple(hold.split("=", 1)) for hold in args.hold] + [("scan_en", "1"), ("test_mode", "1")]
    try:
        libraries = liberty_files(netlists)
    except FileNotFoundError as error:
        raise SystemExit(f"SCAN SHIFT FAIL: {error}")

    # Flat connectivity, with the cells as black boxes
    reads = " ".join(f"read_liberty -lib -ignore_miss_func {lib};" for lib in libraries)
    reads += " ".join(f" read_verilog -lib -sv {Path(model).resolve()};" for model in args.model)
    reads += " ".join(f" read_verilog {netlist};" for netlist in netlists)
    run(["yosys", "-q", "-p", f"{reads} hierarchy -top {args.top}; flatten; write_json {out}/flat.json"],
        out / "flat.log")
    module = json.loads((out / "flat.json").read_text())["modules"][args.top]
    (out / "flat.json").unlink()
    chains, flop_count, off_chain = trace_chains(module)

    try:
        cells = write_models(netlists, out / "cells")
    except RuntimeError as error:
        raise SystemExit(f"SCAN SHIFT FAIL: cell models: {error}")

    cycles = max(chain["length"] for chain in chains) + MARGIN
    write_testbench(out / "scan_shift_tb.sv", args.top, module["ports"], args.clock, holds, cycles, args.seed)

    # Build and shift
    sources = cells + [str(Path(model).resolve()) for model in args.model]
    sources += netlists + [str(out / "scan_shift_tb.sv")]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
         "-j", str(args.threads), "--build-jobs", str(args.threads), "--Mdir", str(out / "obj"), *sources],
        out / "build.log")
    run([str(out / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        out / "run.log", cwd=out)

    records = [line.split() for line in (out / "shift.txt").read_text().splitlines()]
    failures = []
    report = [f"{args.top}: {flop_count} scan flops, {len(chains)} chains, {cycles} shift cycles", "",
              "chain  flops  inverting  result"]
    for chain in chains:
        index = chain["index"]
        result = chain["error"]
        if result is None:
            sent = [record[0][-1 - index] == "1" for record in records]
            seen = [record[1][-1 - index] == "1" if record[1][-1 - index] in "01" else None for record in records]
            result = judge(chain, sent, seen)
        report.append(f"{index:5}  {chain['length']:5}  {'yes' if chain['inverting'] else 'no':9}  {result or 'shifts'}")
        if result:
            failures.append(f"chain {index} {result}")
    if off_chain:
        failures.append(f"{off_chain} scan flops on no chain")
        report += ["", failures[-1]]
    if failures:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        report += ["", f"SCAN SHIFT FAIL: {failures[0]}{more}"]
    else:
        report += ["", "SCAN SHIFT PASS"]
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
