#!/usr/bin/env python3
"""Power of the slice and the top by group of cells, and their clock-gated flops."""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("clock", "sequential", "macro", "combinational")
ENABLE_TYPES = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def run_level(level, results, activity, macros, out, blocks=(), block_libs=()):
    environment = dict(os.environ,
                       POWER_LEVEL=level, POWER_OUT=str(out),
                       POWER_NETLIST=f"{results}/6_final.v", POWER_SPEF=f"{results}/6_final.spef",
                       POWER_SDC=f"{results}/6_final.sdc", POWER_ACTIVITY=str(activity),
                       POWER_MACROS=" ".join(macros), POWER_BLOCKS=" ".join(blocks),
                       POWER_BLOCK_LIBS=" ".join(str(path) for path in block_libs))
    script = Path(__file__).with_name("power_breakdown.tcl")
    log = out / f"{level}.log"
    with open(log, "w") as stream:
        status = subprocess.call(["sta", "-no_splash", "-threads", "4", "-exit", str(script)],
                                 env=environment, stdout=stream, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    failed = [line for line in lines if line.startswith("POWER BREAKDOWN FAIL")]
    if failed:
        print(failed[0])
        sys.exit(1)
    if status != 0 or not (out / f"{level}.flops.tsv").is_file():
        print("\n".join(lines[-5:]))
        fail(f"{level}: the timer stopped, see {log}")
    return read_tsv(out / f"{level}.groups.tsv"), read_tsv(out / f"{level}.instances.tsv"), read_tsv(out / f"{level}.flops.tsv")


def read_tsv(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def unit_of(name, level):
    """The first u_ instance on the path, with its generate scopes; else the level's own module."""
    parts = re.sub(r"\$.*", "", name).split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:index + 1]))
    return f"({level})"


def milliwatts(row):
    return {key: float(row[key]) for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--slice-activity", required=True)
    parser.add_argument("--top-activity", required=True)
    parser.add_argument("--slice-lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    for path in (args.slice_activity, args.top_activity, args.slice_lib):
        if not Path(path).is_file():
            fail(f"{path} not found")

    levels = {
        "asb_slice": run_level("asb_slice", args.slice_results, args.slice_activity,
                               ["fakeram7_128x64", "fakeregfile_128x64"], out),
        "asb_top": run_level("asb_top", args.top_results, args.top_activity, ["fakeram7_64x256"], out,
                             ["asb_slice"], [args.slice_lib]),
    }

    # Power by group
    power = {}
    for level, (groups, _, _) in levels.items():
        power[level] = {row["group"]: milliwatts(row) for row in groups}
        for group in GROUPS:
            if group not in power[level]:
                fail(f"{level}: no {group} group")
    slices = int(next(row["instances"] for row in levels["asb_top"][0] if row["group"] == "block"))
    if slices == 0:
        fail("asb_top: no asb_slice instance")

    report = []
    report.append("Power in mW, typical corner, sign-off workload")
    report.append(f"{'group':<14}{'asb_top':>10}{'asb_slice':>11}{'block':>10}")
    totals = defaultdict(float)
    for group in GROUPS:
        top = power["asb_top"][group]["total_mw"]
        one = power["asb_slice"][group]["total_mw"]
        totals["asb_top"] += top
        totals["asb_slice"] += one
        report.append(f"{group:<14}{top:>10.2f}{one:>11.2f}{top + slices * one:>10.2f}")
    block = totals["asb_top"] + slices * totals["asb_slice"]
    report.append(f"{'total':<14}{totals['asb_top']:>10.2f}{totals['asb_slice']:>11.2f}{block:>10.2f}")
    report.append(f"The block is the top and {slices} slices.")
    report.append("")
    report.append("Split by kind, mW")
    report.append(f"{'level':<11}{'group':<14}{'internal':>10}{'switching':>11}{'leakage':>9}")
    for level in levels:
        for group in GROUPS:
            parts = power[level][group]
            report.append(f"{level:<11}{group:<14}{parts['internal_mw']:>10.3f}{parts['switching_mw']:>11.3f}"
                          f"{parts['leakage_mw']:>9.3f}")
    report.append("")

    # Gated flops
    report.append("Flops behind a clock gate")
    shares = {}
    candidates = defaultdict(lambda: [0, 0.0])
    for level, (_, instances, flops) in levels.items():
        watts = {row["instance"]: float(row["total_w"]) for row in instances}
        gated = sum(row["gate"] != "-" for row in flops)
        shares[level] = (gated, len(flops))
        report.append(f"{level:<11}{gated:>6} of {len(flops):>6}  {100 * gated / len(flops):5.1f}%")
        by_unit = defaultdict(lambda: [0, 0])
        for row in flops:
            unit = unit_of(row["flop"], level)
            by_unit[unit][0] += row["gate"] != "-"
            by_unit[unit][1] += 1
            if row["gate"] == "-" and ENABLE_TYPES.search(row["flop"]):
                candidates[(level, unit)][0] += 1
                candidates[(level, unit)][1] += watts[row["flop"]] * 1e3
        for unit, (count, total) in sorted(by_unit.items()):
            report.append(f"  {unit:<32}{count:>6} of {total:>6}  {100 * count / total:5.1f}%")
    gated = shares["asb_top"][0] + slices * shares["asb_slice"][0]
    total = shares["asb_top"][1] + slices * shares["asb_slice"][1]
    report.append(f"{'block':<11}{gated:>6} of {total:>6}  {100 * gated / total:5.1f}%")
    report.append("")

    report.append("Ungated flops with an enable, by unit (power of the flops alone, mW)")
    if not candidates:
        report.append("  none")
    for (level, unit), (count, mw) in sorted(candidates.items()):
        report.append(f"  {level:<11}{unit:<32}{count:>5}{mw:>9.3f}")

    text = "\n".join(report) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    print("POWER BREAKDOWN PASS")


if __name__ == "__main__":
    main()
