#!/usr/bin/env python3
"""Verilog models of the kit's cells that a netlist uses, from the slow-corner Liberty."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# The Liberty-derived models leave the clock gate out, since its latch is a
# statetable. This one is transparent while CLK is low, as the kit's cell is.
ICG_MODEL = """module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files(netlists):
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"_ASAP7_75t_(SL|L|R)\b", Path(netlist).read_text()))
    files = []
    for flavour in sorted(used):
        for group in LIBERTY_GROUPS:
            found = sorted(Path(LIBERTY_DIR).glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"no slow-corner Liberty for {group} {FLAVOURS[flavour]} in {LIBERTY_DIR}")
            files.append(str(found[0]))
    return files


def write_models(netlists, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in liberty_files(netlists))
    with open(out / "cells.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {out}/cells.v"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"yosys exited {status}, see {out}/cells.log")

    modelled = set(re.findall(r"^module (\S+)\(", (out / "cells.v").read_text(), re.M))
    gates = set()
    for netlist in netlists:
        gates.update(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))
    (out / "clock_gates.v").write_text("".join(ICG_MODEL.format(name=name) for name in sorted(gates - modelled)))
    return [str(out / "cells.v"), str(out / "clock_gates.v")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()
    try:
        print("\n".join(write_models(args.netlist, args.out)))
    except (OSError, RuntimeError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
