#!/usr/bin/env python3
"""Short excerpt of a sign-off run, from its report.json, for runs/excerpts/."""

import argparse
import json
import sys
from pathlib import Path

FIGURES = [
    ("setup slack, func, SS / TT / FF (ns)", ["setup_slack_func_SS_ns", "setup_slack_func_TT_ns", "setup_slack_func_FF_ns"]),
    ("hold slack, func, SS / TT / FF (ns)", ["hold_slack_func_SS_ns", "hold_slack_func_TT_ns", "hold_slack_func_FF_ns"]),
    ("setup slack, shift, SS / TT / FF (ns)", ["setup_slack_shift_SS_ns", "setup_slack_shift_TT_ns", "setup_slack_shift_FF_ns"]),
    ("hold slack, shift, SS / TT / FF (ns)", ["hold_slack_shift_SS_ns", "hold_slack_shift_TT_ns", "hold_slack_shift_FF_ns"]),
    ("clock latency (SS), skew (ns)", ["clock_latency_ns", "clock_skew_ns"]),
    ("router violations, DRC violations, DRC markers of stock rules", ["router_violations", "drc_violations", "drc_stock_markers"]),
    ("IR drop (%, mV)", ["ir_drop_pct", "ir_drop_mv"]),
    ("power (mW)", ["power_mw"]),
    ("utilization (%), placed cells, cell area (um2)", ["utilisation_pct", "placed_cells", "cell_area_um2"]),
    ("coverage, lines and branches (%)", ["lines_percent", "branches_percent"]),
    ("mutants caught, all and control (%)", ["mutants_percent", "control_mutants_percent"]),
    ("bench: update cycles, flits per 1,000 cycles", ["bench_update_cycles", "bench_flits_per_kcycle"]),
]


def value(figures, key):
    if key not in figures:
        return "-"
    number = figures[key]
    if isinstance(number, float):
        return f"{number:.4g}" if abs(number) < 1000 else f"{number:.0f}"
    return str(number)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the run, as in runs/runs.csv")
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text())
        verdict = report["verdict"]
        figures = report["figures"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"SIGNOFF EXCERPT FAIL: {args.report}: {error}")

    lines = [f"Excerpt of sign-off run {args.run} ({report.get('name', '?')}), "
             f"written by scripts/signoff_excerpt.py from its report.json", "",
             f"verdict: SIGNOFF {verdict}", ""]
    if not isinstance(checks, dict):
        sys.exit(f"SIGNOFF EXCERPT FAIL: {args.report}: the checks are not a table")
    for name, check in checks.items():
        if not isinstance(check, dict) or "status" not in check:
            sys.exit(f"SIGNOFF EXCERPT FAIL: {args.report}: check {name} has no status")
        lines.append(f"{check['status']:5} {name}")
        for item in check.get("items", []):
            if item.get("status") not in ("pass", None):
                lines.append(f"      {item['status']} {item.get('name', '')}: {item.get('text', '')[:200]}")
    lines.append("")
    for label, keys in FIGURES:
        lines.append(f"{label}: {' / '.join(value(figures, key) for key in keys)}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
